include = "signoff/sbe.limits.toml"
design = "build/sbe_eco/src/design.json"

# the ECO revision: the patched copy that make eco-src writes, and its layout
[vars]
layout = "sbe_eco"

[files]
synth = "build/$layout/synth/sbe.v"
def = "build/$layout/6_final.def"
gds = "build/$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sbe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sbe_shift.sdc"]

# every port, as the constraints drive and load it
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# ports that the specification gives no budget
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.450]

# scan shift keeps the functional budgets, the shortest of which is the fabric's
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave treats NONSEQ and SEQ transfers alike, so only htrans[1] is read"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# register bridge handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.request_q", "u_reg_bridge.core_up_q", "u_reg_bridge.ack_q"]
reason = "the request level enters clk, and the core-up and acknowledge levels enter hclk, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.held_write_q", "u_reg_bridge.held_addr_q", "u_reg_bridge.held_wdata_q", "u_reg_bridge.resp_error_q", "u_reg_bridge.resp_rdata_q"]
reason = "the request contents are captured in clk once the synchronized request is seen, and the response is read in hclk once the synchronized acknowledge is seen; both stay still until the handshake ends"

# core reset
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_ingress.*", "u_counters.*"]
modes = ["func"]
reason = "rst_n also masks fab_wr_ready, so it reaches the accept logic; while it rises the ready register is low, and when it falls the registers behind it are cleared by the synchronized reset two edges later"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through the two-flop reset synchronizer on clk"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizer, and rst_n is held high by the tester while the chains shift"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the 16 chains are stitched by location after the first global placement"

# The ECO is made on the base revision's routed database, so the boundary, the clock tree and the top of the power
# grid stay as the base has them. The power grid below M8 is held by scripts/eco_power_grid.py.
[frozen]
start = "build/sbe/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9"]
except = ["u_linebuf.stage_merge*"]
reason = "the merge flag of write staging is the ECO's one new flip-flop, and it joins an existing leaf net of the clk tree, which gains that sink and no cell"

# at most 400 cells of the base may move
[[goal]]
figure = "cells_moved"
max = 400

# the size of the change, recorded
[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "cells_resized"

# about 4,900 nets have no wires after the netlist update, and the rest is room for their neighbours
[[goal]]
figure = "nets_rerouted"
max = 10000

# a second bench of sbe: core resets between rounds of writes, each followed by the lines checked at the
# pool and BISnp ports; its top runs beside the specification's bench in coverage and mutants
[[extra_bench]]
top = "sbe_reset_tb"
files = ["tb/sbe_bench_pkg.sv", "tb/sbe_tb_host.sv", "tb/sbe_tb_pool.sv", "tests/bench/sbe_reset_tb.sv"]
plusargs = ["+test=rounds"]

# the core reset leaves the ingress buffer's read slot pointer as it was: only the second bench catches it
[[fault]]
name = "ingress_read_slot_reset"
patch = "tests/faults/ingress_read_slot_reset.patch"
command = "make --no-print-directory eco-bench-extra"
says = "FAIL  sbe_reset_tb:test=rounds"
