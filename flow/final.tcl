source [file join [file dirname [info script]] settings.tcl]

read_libraries
read_db $build_dir/5_route.odb
set ::clock_tree_built 1
read_constraints $sdc_func
set_wire_values

# The partial blockages only steered the placer. A fresh check_placement reads them as full blockages and fails every
# cell beneath them, so the final database and DEF are written without them.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} { odb::dbBlockage_destroy $blockage }
}

# fill
filler_placement $fill_cells
check_placement -verbose

# reports
# on sign-off's kind of extraction, with the constraints read after it
read_open_parasitics $report_dir/final.spef $sdc_func
file delete $report_dir/final.spef
write_timing_report $report_dir/final_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_drv.rpt
report_design_area > $report_dir/final_area.rpt

# views
write_stage 6_final
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# GDS
# The macros have no layout in the kit, so their cells stay empty.
set kit_gds [list $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds]
exec klayout -zz -r [file join $flow_dir .. scripts gds_merge.py] \
  -rd tech=$platform_dir/KLayout/asap7.lyt \
  -rd lefs=[join [concat [list $tech_lef] $cell_lefs $macro_lefs] ,] \
  -rd gds=[join $kit_gds ,] \
  -rd allow_empty=fake.* \
  -rd def_file=$build_dir/6_final.def \
  -rd out=$build_dir/6_final.gds >@ stdout

# picture
exec env QT_QPA_PLATFORM=offscreen DEF=$build_dir/6_final.def IMAGE=$report_dir/6_final.png \
  openroad -exit -no_splash -threads $::env(NUM_THREADS) [file join $flow_dir .. scripts picture.tcl] >@ stdout
