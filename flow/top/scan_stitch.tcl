# Top scan chains, stitched by location after a first placement
# The core clock's flops form three chains of equal length (scan_in[32] to [34]) and the APB clock's
# flops a fourth (scan_in[35]), so that no chain crosses between the clocks. The north and south
# chains run east through their part of the spine and come back west through their strip; the
# middle chain runs east through the lower half of its lane and back through the upper half. Every
# chain starts and ends at the west edge, where the test pins are. SDFH has only QN, so each link
# inverts.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spine_low [expr {round([lindex $spine 1] * $dbu)}]
set spine_high [expr {round([lindex $spine 3] * $dbu)}]
set column_width [expr {round(2.7 * $dbu)}]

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

# One leg of a chain: columns of 2.7 um taken east or west, each column alternately south to north
# and north to south
proc leg {flops direction} {
  global column_width
  set keyed [lmap flop $flops {
    lassign $flop x y inst
    set column [expr {$x / $column_width}]
    list [expr {$direction eq "east" ? $column : -$column}] [expr {$column % 2 ? -$y : $y}] $inst
  }]
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# Lower and upper halves of a set of flops by height
proc halves {flops} {
  set sorted [lsort -integer -index 1 $flops]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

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

# Lanes of the core clock's flops
set north_strip {}
set south_strip {}
set spine_flops {}
foreach flop $core_flops {
  set y [lindex $flop 1]
  if {$y >= $spine_high} {
    lappend north_strip $flop
  } elseif {$y < $spine_low} {
    lappend south_strip $flop
  } else {
    lappend spine_flops $flop
  }
}
set spine_flops [lsort -integer -index 1 $spine_flops]
set per_chain [expr {int(ceil([llength $core_flops] / 3.0))}]
set south_count [expr {$per_chain - [llength $south_strip]}]
set north_count [expr {$per_chain - [llength $north_strip]}]
if {$south_count < 0 || $north_count < 0} {
  error "scan stitch: a strip holds more than a chain's share of flops"
}
set south_lane [lrange $spine_flops 0 [expr {$south_count - 1}]]
set middle_lane [lrange $spine_flops $south_count end-$north_count]
set north_lane [lrange $spine_flops end-[expr {$north_count - 1}] end]

lassign [halves $middle_lane] middle_low middle_high
lassign [halves $apb_flops] apb_low apb_high
set chains [dict create \
  32 [concat [leg $north_lane east] [leg $north_strip west]] \
  33 [concat [leg $middle_low east] [leg $middle_high west]] \
  34 [concat [leg $south_lane east] [leg $south_strip west]] \
  35 [concat [leg $apb_low east] [leg $apb_high west]]]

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

# Links
# An unused scan input has no net yet. The scan output leaves its constant and joins the chain's end.
dict for {chain order} $chains {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set previous [$port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $previous
  }
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
  }

  set port [$block findBTerm "scan_out\[$chain\]"]
  set constant [$port getNet]
  $port disconnect
  $port connect $previous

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
  puts "scan chain $chain: [llength $order] flops"
}
