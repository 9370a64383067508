# Scan chains stitched by location
# Each chain takes a vertical band of the core with an equal share of the flops, runs north
# through the band's west half and back south through its east half, so that it starts and ends
# near its pins on the south edge. SDFH has only QN, so each link inverts.
set block [ord::get_db_block]
set chain_count [llength [get_ports {scan_in[*]}]]
set row_band [expr {[$block micronsToDbu 5.4]}]

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend flops [list $x $y $inst]
}
set flops [lsort -integer -index 0 $flops]
set per_chain [expr {int(ceil([llength $flops] / double($chain_count)))}]

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set band [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set half [expr {[llength $band] / 2}]

  # North in the west half, south in the east half, serpentine within rows of 5.4 um
  set order {}
  foreach {part direction} [list [lrange $band 0 [expr {$half - 1}]] up [lrange $band $half end] down] {
    set keyed [lmap flop $part {
      lassign $flop x y inst
      set row [expr {$y / $row_band}]
      set along [expr {$row % 2 ? -$x : $x}]
      list [expr {$direction eq "up" ? $row : -$row}] $along $inst
    }]
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend order [lindex $entry 2]
    }
  }

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    [$block findBTerm "scan_in\[$chain\]"] connect $previous
  }
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
  }

  # The port leaves its tie cell and joins the last flop's output
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$port getNet]
  $port disconnect
  $port connect $previous
  if {$tie_net ne "NULL" && ![llength [$tie_net getBTerms]]} {
    set drivers [lmap iterm [$tie_net getITerms] {$iterm getInst}]
    if {[llength [lsearch -all -not [lmap inst $drivers {[$inst getMaster] getName}] TIE*]] == 0} {
      foreach tie $drivers {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $tie_net
    }
  }
  puts "scan chain $chain: [llength $order] flops"
}
