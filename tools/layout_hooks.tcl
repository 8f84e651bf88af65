# estimates from the extraction rules, so that repairs before routing see the wires as extraction will
proc hook_wire_values {} {
  global rcx_rules
  set_extraction_rules_file $rcx_rules -flow
}

# hold repair on extracted parasitics, with placement, routing and extraction of each round
proc hook_routed_hold {margin} {
  global rcx_rules
  repair_routed_timing -hold_margin $margin -extract_args [list -ext_model_file $rcx_rules]
}
