# Estimates of the router that OpenROAD's commands do not give

# Wire estimates that follow the extraction rules, as the clock tree is built
proc estimate_from_rules {rules} {
  set_extraction_rules_file $rules
}
