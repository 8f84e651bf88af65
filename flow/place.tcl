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

# Setup repair after the clock tree rebuffered rst_n and left the AND gate of fab_wr_ready at the pin, which
# sign-off fails. Every input net that reaches only buffers is therefore held from here on.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports} { continue }
  set buffered 1
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set buffered 0 }
  }
  if {$buffered} { $net setDoNotTouch 1 }
}

# reports
estimate_parasitics -placement
check_unconstrained $report_dir/place_unconstrained.rpt
write_timing_report $report_dir/place_timing.rpt
report_design_area > $report_dir/place_area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_drv.rpt

write_stage 3_place
write_def $build_dir/3_place.def
