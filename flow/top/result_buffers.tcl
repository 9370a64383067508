# Result buffers back into the spine
# Each entry bit of a port's result buffer selects from the eight banks' result buses. Global
# placement spreads some hundreds of these registers and selects into the strips, 100 um from the
# rest of their buffer, where they deepen the clock tree by about 60 ps and crowd the strips'
# east-west tracks. They go back to the spine's nearest edge at the same x, and legalization seats
# them there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spine_low [expr {round(([lindex $spine 1] + 1.0) * $dbu)}]
set spine_high [expr {round(([lindex $spine 3] - 1.0) * $dbu)}]

# The logic that drives only the given cells, up to four levels back
proc only_feeding {members} {
  set found {}
  set frontier [dict values $members]
  for {set level 0} {$level < 4} {incr level} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} {
          continue
        }
        foreach driver [$net getITerms] {
          set cell [$driver getInst]
          set name [$cell getName]
          if {![$driver isOutputSignal] || [dict exists $members $name] || [dict exists $found $name]
              || [[$cell getMaster] isSequential] || [$cell isFixed]} {
            continue
          }
          set local 1
          foreach load [$net getITerms] {
            set user [[$load getInst] getName]
            if {[$load isInputSignal] && ![dict exists $members $user] && ![dict exists $found $user]} {
              set local 0
            }
          }
          if {$local} {
            dict set found $name $cell
            lappend next $cell
          }
        }
      }
    }
    set members [dict merge $members $found]
    set frontier $next
  }
  return $found
}

set buffers {}
foreach inst [$block getInsts] {
  if {[string match "g_port*.u_result_buf.*" [$inst getName]] && ![$inst isFixed]} {
    dict set buffers [$inst getName] $inst
  }
}
set buffers [dict merge $buffers [only_feeding $buffers]]
set moved 0
foreach cell [dict values $buffers] {
  lassign [$cell getLocation] x y
  if {$y < $spine_low} {
    $cell setLocation $x $spine_low
    incr moved
  } elseif {$y > $spine_high} {
    $cell setLocation $x $spine_high
    incr moved
  }
}
puts "result buffers: $moved of [dict size $buffers] cells moved back into the spine"
