source [file join [file dirname [info script]] .. flow settings.tcl]

# hold of the final layout with the fast corner alone and no input drivers, as the views are timed
set timing_corners {fast}
read_libraries
read_db $::env(DATABASE)
set_wire_values
# The constraints follow the SPEF, since the mean clock arrival behind the port budgets sees only wires read from a
# SPEF. Read before it, the reference register makes input paths 23 ps shorter at FF than sign-off finds them.
extract_open $report_dir/final_hold_FF.spef
read_spef $report_dir/final_hold_FF.spef
set ::sdc_without_drivers 1
set ::clock_tree_built 1
read_constraints $sdc_func
report_worst_slack -min -digits 3 > $report_dir/final_hold_FF.rpt
