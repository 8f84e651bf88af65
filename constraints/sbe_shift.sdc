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
# reset synchronizer is bypassed, so rst_n reaches the core registers directly
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] sbe_interface.sdc]
