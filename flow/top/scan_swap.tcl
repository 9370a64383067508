# Scan flops in place of the plain ones
# SDFH has the pins of DFFHQN and adds SE and SI, so each flop is replaced by a new instance of the
# same name on the same nets. SI stays open until the chains are stitched after placement.
# Three kinds stay plain: the flops with an asynchronous reset (the ready registers and the reset
# synchronizers), which have no scan twin; the scan stages of the bank chains at the west edge, which
# must take their D in shift too; and the pwr_off_req register, which test mode holds low so that
# shifting can never ask the regulator to switch the banks off.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set power_request [get_cells -filter "ref_name =~ DFF*" {u_pwr_ctrl.pwr_off_req*}]
if {[llength $power_request] != 1} {
  error "scan swap: expected one pwr_off_req register, found [llength $power_request]"
}
set scan_stages [get_cells -filter "ref_name =~ DFF*" {scan_in_stage* scan_out_stage*}]
if {[llength $scan_stages] != 64} {
  error "scan swap: expected 64 scan stage registers, found [llength $scan_stages]"
}

# The database's own names, since the timer's names escape the brackets of a bus bit
set kept [lmap cell [concat $power_request $scan_stages] {[sta::sta_to_db_inst $cell] getName}]
set swapped 0

foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive vt]} continue
  set name [$inst getName]
  if {$name in $kept} continue
  set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

set plain [lmap inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  expr {[string match DFF* $master] && ![string match DFFASRHQN* $master] && [$inst getName] ni $kept ? $master : [continue]}
}]
if {[llength $plain]} {
  error "scan swap: [llength $plain] flops have no scan twin, such as [lindex $plain 0]"
}
global_connect
puts "scan swap: $swapped flops, [llength $kept] kept plain"
