# estimates from the extraction rules, so that repairs before routing see the wires as extraction will
proc hook_wire_values {} {
  global rcx_rules
  set_extraction_rules_file $rcx_rules -flow
}

# hold repair on extracted parasitics, with placement, routing and extraction of each round
proc hook_routed_hold {margin} {
  global rcx_rules
  repair_routed_timing -hold_margin $margin -hold_args {-hold_missed_only} -extract_args [list -ext_model_file $rcx_rules]
}

# setup, slew and load repair on extracted parasitics after the ECO's route, with placement, routing and extraction
# of each round; cells and nets under dont_touch stay as they are
proc hook_routed_setup {margin} {
  global rcx_rules
  repair_routed_timing -skip_hold -setup_margin $margin -extract_args [list -ext_model_file $rcx_rules]
}

# words for each detailed route of the ECO: the nets given are routed first and give way last
proc hook_route_first {nets} {
  return [list -first_nets $nets]
}
