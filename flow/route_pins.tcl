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
check_antennas -report_file $report_dir/route_pins_antennas.rpt

write_stage 5_route
