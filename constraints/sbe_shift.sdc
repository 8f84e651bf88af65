set core_period 10000
set management_period 10000

# clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name hclk -period $management_period [get_ports hclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test controls
# scan shift: every scan flop takes scan_in, every clock gate is open and the
# reset synchronizer is bypassed, so rst_n reaches the core registers directly.
# The timer passes no clock through an ICG cell whose SE is held at 1, which
# would leave every register behind a clock gate untimed. scan_en is therefore
# held at 1 on the scan flops and at 0 on the gates, which then pass the clock
# by the same arc. scan_en drives nothing else.
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"]
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] sbe_interface.sdc]

# scan_en is held on the pins that it drives and not on its port, so the port
# takes the shift budget of the other inputs
set_input_delay {*}$core -max 400 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
