source [file join [file dirname [info script]] settings.tcl]

# fast corner alone, as sign-off times hold
set timing_corners $hold_corners
read_libraries
read_db $build_dir/5_1_global.odb
set ::clock_tree_built 1
read_constraints $sdc_func
set_wire_values
unset_dont_use $hold_delay_cells

# hold on global routes
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route
estimate_parasitics -global_routing
read_constraints $sdc_func
report_worst_slack -min > $report_dir/route_hold.rpt
report_tns -min >> $report_dir/route_hold.rpt
repair_timing -hold -hold_margin $hold_margin_estimate -hold_missed_only
without_partial_blockages {
  detailed_placement
  check_placement -verbose
}

write_stage 5_2_hold
