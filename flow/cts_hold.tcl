source [file join [file dirname [info script]] settings.tcl]

# fast corner alone, as sign-off times hold
set timing_corners $hold_corners
read_libraries
read_db $build_dir/4_1_tree.odb
set ::clock_tree_built 1
read_constraints $sdc_func
set_wire_values
unset_dont_use $hold_delay_cells

# hold on the placement estimate
# The constraints are read again over the estimate, so that the port budgets refer to the mean clock arrival of
# a tree with wires.
estimate_parasitics -placement
read_constraints $sdc_func
report_worst_slack -min > $report_dir/cts_hold.rpt
report_tns -min >> $report_dir/cts_hold.rpt
repair_timing -hold -hold_margin $hold_margin_estimate -hold_missed_only
without_partial_blockages {
  detailed_placement
  check_placement -verbose
}

# reports
estimate_parasitics -placement
report_worst_slack -min >> $report_dir/cts_hold.rpt
report_tns -min >> $report_dir/cts_hold.rpt
report_checks -path_delay min -group_path_count 3 >> $report_dir/cts_hold.rpt
report_design_area > $report_dir/cts_area.rpt

write_stage 4_cts
