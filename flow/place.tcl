source [file join [file dirname [info script]] settings.tcl]

read_libraries
read_db $build_dir/2_floorplan.odb
read_constraints $sdc_func
set_wire_values
set block [ord::get_db_block]

# first placement, for the scan order only
global_placement -density $place_density -random_seed 1

# scan chains
source $flow_dir/scan_stitch.tcl

# timing-driven placement
global_placement -timing_driven -routability_driven -skip_initial_place -density $place_density -random_seed 1
estimate_parasitics -placement

# An LVT buffer at every switching port. Left to itself the command picks an SLVT one.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
repair_design
without_partial_blockages {
  detailed_placement
  improve_placement
  optimize_mirroring
  check_placement -verbose
}

# reports
estimate_parasitics -placement
check_unconstrained $report_dir/place_unconstrained.rpt
write_timing_report $report_dir/place_timing.rpt
report_design_area > $report_dir/place_area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_drv.rpt

write_stage 3_place
write_def $build_dir/3_place.def
