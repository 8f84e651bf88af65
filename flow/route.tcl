source [file join [file dirname [info script]] settings.tcl]

read_libraries
read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
read_constraints $sdc_func
set_wire_values

# global route
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $report_dir/route_congestion.rpt

# setup and electrical repair on global routes
estimate_parasitics -global_routing
read_constraints $sdc_func
repair_design
repair_timing -setup
without_partial_blockages {
  detailed_placement
  check_placement -verbose
}

write_stage 5_1_global
