kind = "block"
kit = "asap7"

# ceiling: twice the planned 52,000 cells
cells = 104000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_64x64 = 2.0

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# management clock, asynchronous to clk
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

# scan shift at 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# west fabric ingress
[[timing.port]]
name = "fab_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# east pool port
[[timing.port]]
name = "pool_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# north host snoop and response channels
[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

# south read-path notify
[[timing.port]]
name = "rdp_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# south AHB-Lite
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# one 64-byte line per ns, from the workload run's FIGURE lines_per_ns
[[goal]]
figure = "bench_lines_per_ns"
min = 1.0

# outline fixed at RTL freeze: die 182.304 x 123.12 um, core 177.984 x 118.80 um
[[goal]]
figure = "die_area_um2"
min = 22440
max = 22450
