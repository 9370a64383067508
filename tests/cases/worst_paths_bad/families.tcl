# Families that worst_paths.tcl must refuse

# Written with the RTL hierarchy, which the flattened top keeps only as dots in its names
family miss_select_rtl_names func \
  {-to {pin:u_miss_arb/miss_valid*/D port:miss_valid}}

# Both stage registers exist, but the chains pass through the partitions' flops
family scan_stage_loop {func scan_shift} \
  {-from {cell:scan_in_stage*} -to {pin:scan_out_stage*/D}}
