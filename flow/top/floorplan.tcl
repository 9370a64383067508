# Top floorplan: die, partitions, rows and taps, grid, pins, boundary cells, scan flops
set build $::env(TOP_BUILD)
source flow/top/read_views.tcl
read_verilog $build/synth/synth.v
link_design lyndhurst_atc
set ::env(FLOW_TEST_FREE) 1
read_sdc flow/sdc/lyndhurst_atc.sdc
source flow/common/rc.tcl

# Die and core
source $build/floorplan_numbers.tcl
set core_area [list $core_inset $core_inset [expr {$die_width - $core_inset}] [expr {$die_height - $core_inset}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_area -site asap7sc7p5t
source $kit_dir/openRoad/make_tracks.tcl

# Partitions
# The north row stands upright and the south row is mirrored, so every partition's pins face the spine.
dict for {name site} $bank_sites {
  lassign $site x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# Rows, keep-outs and taps
# The channels and the side margins carry only wires and straps. Rows there would be narrower than
# the tap distance allows, so the keep-out reaches over the whole channel.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 13.0 -halo_width_y 0.54

# Power grid
source flow/top/pdn.tcl

# Pins
set_routing_layers -signal M2-M7
source flow/top/pins.tcl

# Clamps and bank clock gates
source flow/top/boundary.tcl

# Scan flops
source flow/top/scan_swap.tcl

write_db $build/floorplan.odb
write_def $build/floorplan.def
