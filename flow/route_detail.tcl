source [file join [file dirname [info script]] settings.tcl]

read_libraries
read_db $build_dir/5_2_hold.odb
set ::clock_tree_built 1
read_constraints $sdc_func
set_wire_values

# Hold buffers land on long nets such as the macro write masks, where their output slew at the slow corner can pass
# the limit, so electrical repair runs again with both corners loaded.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route
estimate_parasitics -global_routing
repair_design
without_partial_blockages {
  detailed_placement
  check_placement -verbose
}
global_route -congestion_report_file $report_dir/route_congestion.rpt
estimate_parasitics -global_routing
write_timing_report $report_dir/global_route_timing.rpt

# detailed route
detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
check_antennas -report_file $report_dir/route_antennas.rpt

write_stage 5_3_detail
