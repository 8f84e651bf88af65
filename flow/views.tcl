source [file join [file dirname [info script]] settings.tcl]

# one corner a session
set view_corner $::env(VIEW_CORNER)
set corner_name [dict get {SS slow TT typical FF fast} $view_corner]
set timing_corners [list $corner_name]
set views_dir [file normalize $::env(VIEWS_DIR)]
file mkdir $views_dir

read_libraries
read_db $build_dir/6_final.odb
set_wire_values

# parasitics
# The SPEF is read before the constraints, so that the mean clock arrival behind the port budgets sees the wires.
# The SPEF is extracted as sign-off extracts it (extract_open).
extract_open $views_dir/sbe_$view_corner.spef
file delete $views_dir/sbe_$view_corner.log
read_spef $views_dir/sbe_$view_corner.spef

# The switch top times its own drivers, and a driving cell here would be counted into every arc of the model.
set ::sdc_without_drivers 1
set ::clock_tree_built 1
read_constraints $sdc_func

# timing model
report_worst_slack -max -digits 3 > $report_dir/views_$view_corner.rpt
report_worst_slack -min -digits 3 >> $report_dir/views_$view_corner.rpt
write_timing_model -library_name sbe_$view_corner -corner $corner_name $views_dir/sbe_$view_corner.lib

# abstract and netlist
if {$view_corner eq "SS"} {
  write_abstract_lef $views_dir/sbe.lef
  write_verilog -remove_cells [concat $fill_cells [list $tap_cell]] $views_dir/sbe.v
}
