# Top scan chains, stitched by clock gate and location
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spine_low [expr {round([lindex $spine 1] * $dbu)}]
set spine_high [expr {round([lindex $spine 3] * $dbu)}]
set tile_width [expr {round(40.0 * $dbu)}]

# Clock port behind a register's clock pin, through the clock gates
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set gate [[$net getFirstOutput] getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      error "scan stitch: the clock of [$inst getName] comes from [$gate getName]"
    }
    set net [[$gate findITerm CLK] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

proc clock_net {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

# Groups of flops: one for each clock gate, and tiles of 40 um in five bands for the ungated ones
# (the south strip, three bands of the spine, the north strip)
# A chain takes each group as one run. Neighbouring leaves of two gates differ by up to 46 ps at the
# fast corner, and chains in plain location order crossed between gates on four links in five,
# which cost some 11,700 hold buffers.
proc flop_groups {flops port_net} {
  global spine_low spine_high tile_width
  set groups [dict create]
  foreach flop $flops {
    lassign $flop x y inst
    set net [clock_net $inst]
    if {$net eq $port_net} {
      if {$y < $spine_low} {
        set band 0
      } elseif {$y >= $spine_high} {
        set band 4
      } else {
        set band [expr {1 + 3 * ($y - $spine_low) / ($spine_high - $spine_low)}]
      }
      set key [list $net $band [expr {$x / $tile_width}]]
    } else {
      set key [list $net]
    }
    dict lappend groups $key $flop
  }
  return [dict values $groups]
}

proc centre {group index} {
  set sum 0.0
  foreach flop $group {
    set sum [expr {$sum + [lindex $flop $index]}]
  }
  return [expr {$sum / [llength $group]}]
}

proc flop_count {groups} {
  set count 0
  foreach group $groups {
    incr count [llength $group]
  }
  return $count
}

# Groups split by their centres' height into a number of chains of about equal length, south first
proc share_out {groups chains} {
  set keyed [lmap group $groups { list [centre $group 1] $group }]
  set share [expr {double([flop_count $groups]) / $chains}]
  set parts [lrepeat $chains {}]
  set part 0
  set count 0
  foreach entry [lsort -real -index 0 $keyed] {
    set group [lindex $entry 1]
    if {$part < $chains - 1 && $count + [llength $group] / 2.0 > $share * ($part + 1)} {
      incr part
    }
    lset parts $part [concat [lindex $parts $part] [list $group]]
    incr count [llength $group]
  }
  return $parts
}

# Flops of one group from the one nearest a point, each to the nearest one left, then shortened by
# reversing any stretch whose reversal shortens the path
proc nearest_order {group x y} {
  set left $group
  set path [list [list $x $y {}]]
  while {[llength $left]} {
    set best 0
    set best_distance inf
    set index 0
    foreach flop $left {
      set distance [expr {abs([lindex $flop 0] - $x) + abs([lindex $flop 1] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $left $best] x y
    lappend path [lindex $left $best]
    set left [lreplace $left $best $best]
  }

  set xs [lmap flop $path { lindex $flop 0 }]
  set ys [lmap flop $path { lindex $flop 1 }]
  set last [expr {[llength $path] - 1}]
  for {set pass 0} {$pass < 8} {incr pass} {
    set changed 0
    for {set i 1} {$i < $last} {incr i} {
      set xa [lindex $xs [expr {$i - 1}]]
      set ya [lindex $ys [expr {$i - 1}]]
      set xb [lindex $xs $i]
      set yb [lindex $ys $i]
      set before [expr {abs($xa - $xb) + abs($ya - $yb)}]
      for {set j [expr {$i + 1}]} {$j <= $last} {incr j} {
        set xc [lindex $xs $j]
        set yc [lindex $ys $j]
        if {$j < $last} {
          set xd [lindex $xs [expr {$j + 1}]]
          set yd [lindex $ys [expr {$j + 1}]]
          set old [expr {$before + abs($xc - $xd) + abs($yc - $yd)}]
          set new [expr {abs($xa - $xc) + abs($ya - $yc) + abs($xb - $xd) + abs($yb - $yd)}]
        } else {
          set old $before
          set new [expr {abs($xa - $xc) + abs($ya - $yc)}]
        }
        if {$new < $old} {
          set path [lreplace $path $i $j {*}[lreverse [lrange $path $i $j]]]
          set xs [lreplace $xs $i $j {*}[lreverse [lrange $xs $i $j]]]
          set ys [lreplace $ys $i $j {*}[lreverse [lrange $ys $i $j]]]
          set xb [lindex $xs $i]
          set yb [lindex $ys $i]
          set before [expr {abs($xa - $xb) + abs($ya - $yb)}]
          set changed 1
        }
      }
    }
    if {!$changed} break
  }
  return [list [lmap flop [lrange $path 1 end] { lindex $flop 2 }] [lindex $xs end] [lindex $ys end]]
}

# One chain: the lower half of its groups east by their centres, the upper half back west, so that
# the chain starts and ends at the west edge, where the test pins are
proc chain_order {groups} {
  set keyed [lmap group $groups { list [centre $group 1] $group }]
  set half [expr {[flop_count $groups] / 2.0}]
  set east {}
  set west {}
  set count 0
  foreach entry [lsort -real -index 0 $keyed] {
    set group [lindex $entry 1]
    if {$count < $half} {
      lappend east [list [centre $group 0] $group]
    } else {
      lappend west [list [centre $group 0] $group]
    }
    incr count [llength $group]
  }
  set x 0
  set y [centre [lindex $keyed 0 1] 1]
  set order {}
  foreach entry [concat [lsort -real -index 0 $east] [lsort -real -decreasing -index 0 $west]] {
    lassign [nearest_order [lindex $entry 1] $x $y] part x y
    lappend order {*}$part
  }
  return $order
}

# Chains in stitching order, from the flops' present places
# The core clock's flops form three chains of about equal length (scan_in[32] to [34]), given out
# from south to north, and the APB clock's flops a fourth (scan_in[35]), so that no chain crosses
# between the clocks.
proc scan_chain_orders {} {
  set block [ord::get_db_block]
  set core_flops {}
  set apb_flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    switch [clock_source $inst] {
      clk { lappend core_flops [list $x $y $inst] }
      pclk { lappend apb_flops [list $x $y $inst] }
      default { error "scan stitch: [$inst getName] has no known clock" }
    }
  }

  set core_port_net [[[$block findBTerm clk] getNet] getName]
  set apb_port_net [[[$block findBTerm pclk] getNet] getName]
  lassign [share_out [flop_groups $core_flops $core_port_net] 3] south middle north
  set chains [dict create \
    32 [chain_order $north] \
    33 [chain_order $middle] \
    34 [chain_order $south] \
    35 [chain_order [flop_groups $apb_flops $apb_port_net]]]

  # Synchronizers
  # A first stage moves to just ahead of its second stage, whose D and SI it then alone drives, so
  # that no chain ends on a first stage and the synchronizer keeps its shape.
  dict for {chain order} $chains {
    foreach inst $order {
      set name [$inst getName]
      if {![regexp {^(.*\.stage)1(.*)$} $name -> head tail]} continue
      set second [$block findInst ${head}2$tail]
      set order [lsearch -all -inline -not -exact $order $inst]
      set at [lsearch -exact $order $second]
      if {$second eq "NULL" || $at < 0} {
        error "scan stitch: $name has no second stage in chain $chain"
      }
      set order [linsert $order $at $inst]
    }
    dict set chains $chain $order
  }
  return $chains
}

# Links of one chain from a net, returning the net at the chain's end
# SDFH has only QN, so each link inverts. A link from one clock net to another passes a lock-up
# latch on the launching flop's clock, which starts beside that flop. The latch is transparent
# while that clock is low, so the next flop sees the new bit half a period after its launch, and
# the skew between the two gates' subtrees needs no hold buffers.
proc link_chain {chain order previous} {
  set block [ord::get_db_block]
  set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
  set launch NULL
  set lockups 0
  foreach inst $order {
    if {$launch ne "NULL" && [clock_net $launch] ne [clock_net $inst]} {
      set name scan_lockup_$::scan_lockups
      set latch [odb::dbInst_create $block $lockup_master $name]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
      set previous [odb::dbNet_create $block ${name}_q]
      [$latch findITerm Q] connect $previous
      lassign [$launch getLocation] x y
      $latch setLocation [expr {$x + [[$launch getMaster] getWidth]}] $y
      $latch setPlacementStatus PLACED
      incr ::scan_lockups
      incr lockups
    }
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
    set launch $inst
  }
  puts "scan chain $chain: [llength $order] flops, $lockups lock-up latches"
  return $previous
}

# Stitch
# An unused scan input has no net yet. The scan output leaves its constant and joins the chain's end.
set ::scan_lockups 0
dict for {chain order} [scan_chain_orders] {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set start [$port getNet]
  if {$start eq "NULL"} {
    set start [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $start
  }
  set end [link_chain $chain $order $start]

  set port [$block findBTerm "scan_out\[$chain\]"]
  set constant [$port getNet]
  $port disconnect
  $port connect $end

  # The constant's tie cell and buffers go once they drive nothing
  while {$constant ne "NULL" && [llength [$constant getITerms]] == 1 && ![llength [$constant getBTerms]]} {
    set cell [[$constant getFirstOutput] getInst]
    switch -glob [[$cell getMaster] getName] {
      BUF* { set input [[$cell findITerm A] getNet] }
      TIE* { set input NULL }
      default { error "scan stitch: scan_out\[$chain\] was driven by [$cell getName], not a constant" }
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $constant
    set constant $input
  }
}
