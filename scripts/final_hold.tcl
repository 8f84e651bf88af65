source [file join [file dirname [info script]] .. flow settings.tcl]

# worst slacks of the final layout with one corner alone and no input drivers, as the views are timed: hold at FF
# (final_hold_FF.rpt) or setup at SS (final_setup_SS.rpt), as CHECK_CORNER says
set check_corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "FF"}]
set timing_corners [list [dict get {SS slow FF fast} $check_corner]]
set side [dict get {SS max FF min} $check_corner]
set report_name [dict get {SS final_setup_SS FF final_hold_FF} $check_corner]
read_libraries
read_db $::env(DATABASE)
set_wire_values
# The constraints follow the SPEF, since the mean clock arrival behind the port budgets sees only wires read from a
# SPEF. Read before it, the reference register makes input paths 23 ps shorter at FF than sign-off finds them.
extract_open $report_dir/$report_name.spef
read_spef $report_dir/$report_name.spef
file delete $report_dir/$report_name.spef
set ::sdc_without_drivers 1
set ::clock_tree_built 1
read_constraints $sdc_func
report_worst_slack -$side -digits 3 > $report_dir/$report_name.rpt
