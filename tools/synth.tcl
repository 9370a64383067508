# Synthesis of one level with gatesyn, driven by the variables that tools.mk sets
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
source flow/common/libs.tcl

# Libraries at the slow corner
foreach lib [kit_libs slow] {
  read_liberty $lib
}

# Hardened blocks, after the kit
if {[info exists ::env(SYNTH_MACRO_LIBS)]} {
  foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
  }
}
set_dont_use $kit_dont_use
set_thread_count $::env(SYNTH_THREADS)

# Register handling
# Registers stay as written and store their own value, so that the RTL check of sign-off and
# the equivalence proof pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $::env(SYNTH_RESET)

# Design
read_rtl -top $top {*}$::env(SYNTH_RTL)
link_design $top
set_dont_touch [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R"]
set_dont_touch [get_cells -hierarchical -filter "ref_name == AO22x1_ASAP7_75t_R || ref_name == INVx1_ASAP7_75t_R"]
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build
synthesize -stages $out/stages
write_netlist $out/synth.v

# Reports
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/timing.rpt
report_wns > $out/wns.rpt
report_tns >> $out/wns.rpt
