# Options of the router that OpenROAD's commands do not take, behind procedures of the project's own

# Extraction that timing reads at once
proc extract_for_timing {args} {
  extract_parasitics -for_timing {*}$args
}

# Every port keeps its own buffer through every repair
proc keep_port_buffers {} {
  set_opt_config -keep_port_buffers 1
}

# Setup repair on the cells of failing paths alone
proc repair_failing_setup {} {
  repair_timing -setup -few_cells
}

# Clock tree options: a bound on all skew, and clock gates kept single
proc tree_bounds {skew} {
  return [list -max_skew $skew -no_gate_clones]
}

# A block's timing model at one corner
proc write_block_model {corner library file} {
  write_timing_model -corner $corner -library_name $library $file
}

# Clock latency and a pin's arrival at one corner
proc report_latency_at {corner file} {
  report_clock_latency -scenes $corner >> $file
}

proc arrival_at {corner pin} {
  sta::with_output_to_variable text {report_arrival -scene $corner -digits 1 $pin}
  return $text
}
