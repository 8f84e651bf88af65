source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] hold_pins.tcl]

# fast corner alone, as sign-off times hold
set timing_corners $hold_corners
read_libraries
read_db $build_dir/5_3_detail.odb
set ::clock_tree_built 1
read_constraints $sdc_func
set_wire_values
unset_dont_use $hold_delay_cells
set block [ord::get_db_block]
set routed_count [llength [$block getInsts]]

# hold on extracted routes
# The estimates before routing still miss some clock branches by 20 ps, so hold is repaired once more on extraction.
# OpenROAD has no command that repairs, places and routes a routed design in rounds, so this step is a hook of the
# router's own.
if {![llength [info procs hook_routed_hold]]} { error "no routed hold repair: the layout hooks define no hook_routed_hold" }
hold_pins_extract route_fix
report_worst_slack -min > $report_dir/route_fix.rpt
report_tns -min >> $report_dir/route_fix.rpt
set_routing_layers -signal $signal_layers -clock $clock_layers
without_partial_blockages {
  hook_routed_hold $hold_margin_extracted
}
puts "cells added on extracted routes: [expr {[llength [$block getInsts]] - $routed_count}]"
check_antennas -report_file $report_dir/route_antennas.rpt

# reports
hold_pins_extract route_fix
report_worst_slack -min >> $report_dir/route_fix.rpt
report_tns -min >> $report_dir/route_fix.rpt
report_checks -path_delay min -group_path_count 3 >> $report_dir/route_fix.rpt

write_stage 5_4_fix
