# Functional ECO on release 1.3's routed top: the new registers and the gates in front of them, built
# onto the start's nets, placed in the fill beside the cells they connect to, stitched into the scan
# chains, and routed without moving or rerouting anything else
set build $::env(ECO_BUILD)
set ::env(FLOW_CORNERS) {slow fast}
source flow/top/read_views.tcl
read_db $::env(ECO_START)
set ::env(FLOW_TEST_FREE) 1
set ::clock_tree_built 1
read_sdc flow/sdc/lyndhurst_atc.sdc
source flow/top/modes.tcl
read_mode func
source flow/common/rc.tcl
set_dont_use $kit_dont_use
keep_port_buffers
set_routing_layers -signal M2-M7 -clock M5-M7
set extraction [list -ext_model_file $kit_dir/rcx_patterns.rules]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(ECO_DIFF)


# Names
# The database escapes the brackets of flattened bus names, and new names follow it.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  global block
  set inst [$block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $name]
  }
  return $inst
}

# A synchronizer's first stage
proc first_stage {inst} {
  return [regexp {\.stage1(\[\d+\])?\$} [string map {\\ {}} [$inst getName]]]
}

# Nets
# A new net takes the resynthesized name behind eco_. A port is taken behind its input buffer, where
# the start's own logic reads it.
set changed_nets {}

proc eco_net {reference} {
  global block changed_nets
  lassign $reference kind name pin
  switch $kind {
    new {
      set net [$block findNet [db_name eco_$name]]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [db_name eco_$name]]
      }
    }
    port {
      set net [[$block findBTerm $name] getNet]
      set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
      if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
      }
    }
    pin {
      set inst [find_inst $name]
      if {$inst eq "NULL"} {
        error "eco: the start has no cell $name"
      }
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [db_name eco_${name}_$pin]]
        [$inst findITerm $pin] connect $net
      }
    }
    default {
      error "eco: unknown net reference $reference"
    }
  }
  lappend changed_nets $net
  return $net
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "eco: no cell $name in the kit"
  }
  return $master
}

# Gates and registers
set new_cells {}
foreach entry $eco_cells {
  lassign $entry name master pins
  set inst [odb::dbInst_create $block [find_master $master] eco_$name]
  foreach {pin reference} $pins {
    [$inst findITerm $pin] connect [eco_net $reference]
  }
  lappend new_cells $inst
}

# Registers are scan flops of the same drive and threshold, as the start's scan swap made them
set new_registers {}
foreach entry $eco_registers {
  lassign $entry name master clock pins
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
    error "eco: register $name is a $master, which has no scan twin"
  }
  set inst [odb::dbInst_create $block [find_master SDFHx${drive}_ASAP7_75t_$vt] [db_name $name]]
  foreach {pin reference} $pins {
    [$inst findITerm $pin] connect [eco_net $reference]
  }
  lappend new_cells $inst
  lappend new_registers [list $inst $clock]
}

# Registers whose data input changes. The cells that then drive nothing are freed.
set freed {}
foreach entry $eco_rewired {
  lassign $entry name pin reference
  set inst [find_inst $name]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [eco_net $reference]
  set nets [list $old]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[llength [$net getBTerms]]} continue
    if {[llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set cell [$driver getInst]
      set cell_master [[$cell getMaster] getName]
      if {[regexp {^(SDF|DFF|DLL|ICG)} $cell_master] || [$cell isBlock]} continue
      foreach input [$cell getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend nets [$input getNet]
        }
      }
      lappend freed "[$cell getName] $cell_master"
      odb::dbInst_destroy $cell
    }
    odb::dbNet_destroy $net
  }
}
puts "eco: [llength $new_cells] new cells, [llength $eco_rewired] registers rewired, [llength $freed] cells freed"
foreach cell $freed {
  puts "eco: freed $cell"
}
set changed_nets [lmap net [lsort -unique $changed_nets] { expr {[catch {$net getName}] ? [continue] : $net} }]

# Placement
# Each new cell starts at the mean place of the cells on its nets, the start's where placed and the
# new ones' wanted places otherwise. A synchronizer's first stage looks only ahead, to sit beside its
# second stage. The fill goes, and legalization moves only the new cells; sign-off's frozen check
# does not count fill, which is placed again at the end.
proc wanted_place {inst {wanted {}}} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  set first [first_stage $inst]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    if {[[$iterm getMTerm] getName] in {CLK SE SI} || ($first && ![$iterm isOutputSignal])} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst} continue
      if {[dict exists $wanted $cell]} {
        lassign [dict get $wanted $cell] x y
      } elseif {[$cell isPlaced]} {
        lassign [$cell getLocation] x y
      } else {
        continue
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

set wanted [dict create]
for {set pass 0} {$pass < 8 && [dict size $wanted] < [llength $new_cells]} {incr pass} {
  foreach inst $new_cells {
    if {[dict exists $wanted $inst]} continue
    set place [wanted_place $inst $wanted]
    if {[llength $place]} {
      dict set wanted $inst $place
    }
  }
}
if {[dict size $wanted] < [llength $new_cells]} {
  error "eco: [expr {[llength $new_cells] - [dict size $wanted]}] new cells connect to nothing placed"
}

set fill_cells [lmap inst [$block getInsts] { expr {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]] ? $inst : [continue]} }]
foreach inst $fill_cells {
  odb::dbInst_destroy $inst
}
puts "eco: [llength $fill_cells] fill cells out until the end"

proc legalize_new {new_cells} {
  global block
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {PLACED FIRM} && [lsearch -exact $new_cells $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

foreach inst $new_cells {
  lassign [dict get $wanted $inst] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
legalize_new $new_cells
foreach inst $new_cells {
  lassign [dict get $wanted $inst] want_x want_y
  lassign [$inst getLocation] x y
  puts [format "eco: %s %s at (%.3f, %.3f), %.1f um from its wanted place" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double(abs($x - $want_x) + abs($y - $want_y)) / $dbu}]]
}

# Clocks and scan

# The clock of a start register, traced to its port, and whether a clock gate lies on the way
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  set gated 0
  while {[llength [$net getBTerms]] == 0} {
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set gated 1
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|CKINV|INV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return [list {} 1]
    }
  }
  return [list [[lindex [$net getBTerms] 0] getName] $gated]
}

# Each new register joins the chain after the nearest start register of its clock's ungated tree,
# on that register's clock leaf and scan enable net. A lock-up latch after the anchor stays after the
# new register, which shares the anchor's clock.
set anchors [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $new_cells $inst] >= 0} continue
  if {[first_stage $inst]} continue
  lassign [clock_root $inst] root gated
  if {$gated || $root eq ""} continue
  lassign [$inst getLocation] x y
  dict lappend anchors $root [list $x $y $inst]
}

# The cell or port that a register's scan output feeds directly, or NULL
proc scan_successor {inst} {
  set net [[$inst findITerm QN] getNet]
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    set master [[[$iterm getInst] getMaster] getName]
    if {$pin eq "SI" || ($pin eq "D" && [string match DLL* $master])} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return $bterm
    }
  }
  return NULL
}

proc link_after {anchor inst} {
  set successor [scan_successor $anchor]
  $successor disconnect
  $successor connect [[$inst findITerm QN] getNet]
  [$inst findITerm SI] connect [[$anchor findITerm QN] getNet]
  foreach pin {CLK SE} {
    [$inst findITerm $pin] connect [[$anchor findITerm $pin] getNet]
  }
  puts "eco: scan link [$anchor getName] -> [$inst getName] on [[[$anchor findITerm CLK] getNet] getName]"
}

# First stages and single registers go after their anchors, then each second stage after its first
# stage, so that the first stage drives its second stage's SI and D alone. A new register that is
# no first stage can anchor a later one.
set seconds {}
foreach entry $new_registers {
  lassign $entry inst clock
  if {[regexp {^(.*\.stage)2(.*)$} [$inst getName] -> head tail]} {
    lappend seconds [list $inst ${head}1$tail]
    continue
  }
  lassign [$inst getLocation] want_x want_y
  set best {}
  set best_distance inf
  foreach candidate [dict get $anchors $clock] {
    lassign $candidate x y anchor
    set distance [expr {abs($x - $want_x) + abs($y - $want_y)}]
    if {$distance < $best_distance && [scan_successor $anchor] ne "NULL"} {
      set best $anchor
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no ungated register of $clock for [$inst getName]"
  }
  link_after $best $inst
  if {![first_stage $inst]} {
    dict lappend anchors $clock [list $want_x $want_y $inst]
  }
}
foreach entry $seconds {
  lassign $entry inst first_name
  set first [$block findInst $first_name]
  if {$first eq "NULL" || [lsearch -exact $new_cells $first] < 0} {
    error "eco: [$inst getName] has no new first stage $first_name"
  }
  link_after $first $inst
}

# Timing of the new paths
# The start's cells and nets are held as they are, so repair can only size the new cells and buffer
# the new nets. Setup keeps the 30 ps by which the flow's sessions read paths above sign-off, and
# hold the functional margin of the top's route stage.
proc timer_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

estimate_parasitics -placement
set new_names [lmap inst $new_cells { $inst getName }]
set new_nets [lmap net [$block getNets] { expr {[string match eco_* [$net getName]] ? [$net getName] : [continue]} }]
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
unset_dont_touch [get_cells [lmap name $new_names { timer_name $name }]]
unset_dont_touch [get_nets [lmap name $new_nets { timer_name $name }]]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_design
repair_timing -setup -setup_margin 30
repair_timing -hold -hold_margin 10
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added $inst
  }
}
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
puts "eco: repair added [llength $added] cells on the new nets"
set new_cells [concat $new_cells $added]
legalize_new $new_cells
foreach inst $added {
  lassign [$inst getLocation] x y
  puts [format "eco: %s %s at (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Routing
# The wires of every net that gained or lost a pin go, and only those nets are routed again. Global
# routing takes every net with the route stage's reserves on the layers, as the route stage's last
# global route did: an incremental update of the start's routes left 2 tracks of overflow in two
# gcells of the spine that no edit reaches. Detailed routing keeps the wires that stand.
set changed_nets [lsort -unique [concat $changed_nets [lmap inst $new_cells {
  lmap iterm [$inst getITerms] { expr {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND} ? [continue] : [$iterm getNet]} }
}]]]
set changed_nets [lsort -unique [join $changed_nets]]
foreach net $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $changed_nets] nets routed again"
global_connect
# The start keeps the markers of its repair stage's last global route, which the router would write
# into this route's report, so they go first. The router writes no report when nothing overflows,
# so an empty one means no overflow.
set old_markers [$block findMarkerCategory "Global route"]
if {$old_markers ne "NULL"} {
  odb::dbMarkerCategory_destroy $old_markers
}
file delete -force $build/route.congestion.rpt
set_global_routing_layer_adjustment M2 0.2
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6-M7 0.05
global_route -congestion_report_file $build/route.congestion.rpt
if {![file exists $build/route.congestion.rpt]} {
  close [open $build/route.congestion.rpt w]
}
detailed_route -output_drc $build/route.drc.rpt -droute_end_iter 64 -verbose 0

# Timing of the new cells' paths in every mode, at both corners
extract_for_timing {*}$extraction
set endpoints {}
foreach inst $new_cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend endpoints [get_pins -of_objects [get_cells [timer_name [$inst getName]]] -filter "direction == input && lib_pin_name != CLK"]
  }
}
foreach entry $eco_rewired {
  lappend endpoints [get_pins [timer_name [lindex $entry 0]]/[lindex $entry 1]]
}
set endpoints [join $endpoints]
foreach mode {func banks_off scan_shift} {
  read_mode $mode
  foreach pin $endpoints {
    puts [format "eco: %s %s setup %.1f ps, hold %.1f ps" $mode [get_full_name $pin] \
      [get_property $pin slack_max] [get_property $pin slack_min]]
  }
}
read_mode func

# Fill
filler_placement $kit_fillers
global_connect
check_placement
drt::check_drc -output_file $build/final.drc.rpt

write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/final.v

read_mode free
extract_for_timing {*}$extraction
set stage final
source flow/top/report.tcl
