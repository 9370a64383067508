# Top views for chip integration at one corner: timing model and parasitics, and the abstract
# Each corner is written in a session of its own, since with several corners loaded every model takes
# the slow corner's clock-to-output.
set build $::env(TOP_BUILD)
set views $::env(TOP_VIEWS)
set corner $::env(TOP_VIEW_CORNER)
set ::env(FLOW_CORNERS) $corner
source flow/top/read_views.tcl
read_db $build/final.odb

# The chip's own cells drive the ports, so the constraints go without driving cells, which would
# otherwise count into every arc.
set ::env(FLOW_NO_DRIVERS) 1
set ::clock_tree_built 1
read_sdc flow/sdc/lyndhurst_atc.sdc
set_propagated_clock [all_clocks]
source flow/common/rc.tcl

extract_for_timing -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $views/lyndhurst_atc_$corner.spef
write_block_model $corner lyndhurst_atc_$corner $views/lyndhurst_atc_$corner.lib

# Abstract
# The top routes up to M7, so every layer up to M7 is blocked over the whole die; the pins are the
# signal pins on the edges and the supply straps.
if {[info exists ::env(TOP_VIEW_ABSTRACT)]} {
  write_abstract_lef -bloat_occupied_layers $views/lyndhurst_atc.lef
}
