set core_period 1000
set management_period 4000

# clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name hclk -period $management_period [get_ports hclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test controls
# functional mode: every scan flop takes its functional input, clock gates follow their enables
# and the reset synchronizer is in the path
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] sbe_interface.sdc]
