# Bank partition floorplan: die, macros, rows and taps, grid, pins, scan flops
set build $::env(BANK_BUILD)
source flow/common/read_kit.tcl
read_verilog $build/synth/synth.v
link_design atc_bank
set ::env(FLOW_TEST_FREE) 1
read_sdc flow/sdc/atc_bank.sdc
source flow/common/rc.tcl

# Die and core, sized from the synthesized area
source $build/floorplan_plan.tcl
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $kit_dir/openRoad/make_tracks.tcl

# Memories
# The two region ways stand at the west and east edges with their pins facing inward, and the
# 2 MB memory at the outer (north) edge between them. Their pins all lie on the LEF's west edge.
set ways [lsort [lmap cell [get_cells -filter "ref_name == fakeram_256x128"] {get_full_name $cell}]]
set pages [lmap cell [get_cells -filter "ref_name == fakeram7_64x256"] {get_full_name $cell}]
foreach name [list [lindex $ways 0] [lindex $ways 1] $pages] role {west east north} {
  lassign $macro_place($role) x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# Rows, keep-outs and taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Power grid
source flow/bank/pdn.tcl

# Pins
set_routing_layers -signal M2-M6
source $build/pins.tcl

# Scan flops
source flow/bank/scan_swap.tcl

write_db $build/floorplan.odb
write_def $build/floorplan.def
