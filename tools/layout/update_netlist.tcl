update_netlist $eco_netlist
