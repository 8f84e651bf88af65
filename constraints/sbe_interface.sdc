# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the line buffer macro has a typical view only, so it gets twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# drivers and loads
# timing views for the switch top are written without drivers, because the
# top times its own; otherwise write_timing_model adds the driver to every arc
if {![info exists ::sdc_without_drivers] || !$::sdc_without_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set management [at_mean_arrival hclk]

# west: fabric ingress
set fabric_inputs [get_ports {fab_wr_valid fab_wr_addr* fab_wr_host* fab_wr_data* fab_wr_be*}]
set_input_delay {*}$core -max 400 $fabric_inputs
set_input_delay {*}$core -min 0 $fabric_inputs
set_output_delay {*}$core -max 400 [get_ports fab_wr_ready]
set_output_delay {*}$core -min 0 [get_ports fab_wr_ready]

# north: host snoop and response channels
set host_inputs [get_ports {host_bisnp_credit* host_birsp_valid* host_birsp_tag*}]
set host_outputs [get_ports {host_bisnp_valid* host_bisnp_addr* host_bisnp_tag*}]
set_input_delay {*}$core -max 550 $host_inputs
set_input_delay {*}$core -min 0 $host_inputs
set_output_delay {*}$core -max 550 $host_outputs
set_output_delay {*}$core -min 0 $host_outputs

# east: pool port
set pool_inputs [get_ports {pool_wr_credit pool_cpl_valid pool_cpl_tag*}]
set pool_outputs [get_ports {pool_wr_valid pool_wr_addr* pool_wr_host* pool_wr_tag* pool_wr_data* pool_wr_be* pool_wr_poison}]
set_input_delay {*}$core -max 450 $pool_inputs
set_input_delay {*}$core -min 0 $pool_inputs
set_output_delay {*}$core -max 450 $pool_outputs
set_output_delay {*}$core -min 0 $pool_outputs

# south: read-path notify
set read_inputs [get_ports {rdp_start_valid rdp_start_id* rdp_start_addr* rdp_done_valid rdp_done_id*}]
set_input_delay {*}$core -max 450 $read_inputs
set_input_delay {*}$core -min 0 $read_inputs
set_output_delay {*}$core -max 450 [get_ports rdp_hold*]
set_output_delay {*}$core -min 0 [get_ports rdp_hold*]

# south: AHB-Lite
# hresetn is released on an hclk edge and is timed as an AHB input
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready hresetn}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay {*}$management -max 2000 $ahb_inputs
set_input_delay {*}$management -min 0 $ahb_inputs
set_output_delay {*}$management -max 2000 $ahb_outputs
set_output_delay {*}$management -min 0 $ahb_outputs

# south: scan
# chains 0 to 14 are clocked by clk and chain 15 by hclk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 450 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 450 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$management -max 2000 [get_ports {scan_in[15]}]
set_input_delay {*}$management -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$management -max 2000 [get_ports {scan_out[15]}]
set_output_delay {*}$management -min 0 [get_ports {scan_out[15]}]

# core reset
# rst_n is asserted asynchronously: it clears the reset synchronizer and forces
# fab_wr_ready low through an AND gate. Its arrival is bounded by one core period
# and it has no hold or removal requirement, since its release is resynchronized.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# register bridge
# requests and acknowledges cross between hclk and clk through two-flop
# synchronizers, and the address, data and read data that they qualify stay
# still until the handshake ends. Each crossing is bounded by one core period,
# and hold does not apply across the asynchronous boundary.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
