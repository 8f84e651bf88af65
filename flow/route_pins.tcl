source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] hold_pins.tcl]

# Both corners are loaded: hold is read at the fast one and the setup guard at the slow one. The constraints are read
# after each round's SPEF, so that the port budgets refer to the mean clock arrival over the extracted wires.
read_libraries
read_db $build_dir/5_4_fix.odb
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# delay cells for the top's hold margin
hold_pins_repair route_pins $hold_margin_top $hold_pin_setup_guard $hold_pin_cell $hold_pin_rounds \
  $report_dir/route_pins.rpt $hold_margin_ports

# scan_en port buffer
# buffer_ports leaves out inputs under case analysis, and shift holds scan_en on the pins that it drives and not on
# its port, so the port still needs a buffer. It is added last, placed alone just inside the core above the pin, and
# only its two nets are routed again, so that the layout around it stays as it was.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_enable_pin [[$block findBTerm scan_en] getBBox]
set scan_enable_x [expr {([$scan_enable_pin xMin] + [$scan_enable_pin xMax]) / 2.0 / $dbu}]
set scan_enable_y [expr {[[$block getCoreArea] yMin] / double($dbu) + 1.0}]
global_route -start_incremental
set scan_enable_buffer [$block findInst [get_full_name [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net scan_en \
  -location [list $scan_enable_x $scan_enable_y] -buffer_name scan_en_port -net_name scan_en_buffered]]]
set locked {}
foreach inst [$block getInsts] {
  if {$inst ne $scan_enable_buffer && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
without_partial_blockages {
  detailed_placement
  check_placement -verbose
}
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach iterm [$scan_enable_buffer getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
[$block findNet scan_en] setDoNotTouch 1
global_route -end_incremental
detailed_route -output_drc $report_dir/scan_enable_route.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
if {[file exists $report_dir/scan_enable_route.rpt] && [file size $report_dir/scan_enable_route.rpt] > 0} {
  error "scan_en port buffer: routing left violations ($report_dir/scan_enable_route.rpt)"
}
check_antennas -report_file $report_dir/route_pins_antennas.rpt

write_stage 5_route
