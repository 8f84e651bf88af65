First whole sign-off run
========================

The layout of run ``route_repair_48`` (RTL at commit d99edfe, 48 write entries)
was frozen in a copy and judged by the whole sign-off command in both modes and
at every corner. The verdict was SIGNOFF FAIL. Most checks failed only because
the pending list still held rows written before any layout existed, and the
command rejects a row under which nothing fails. The real misses fall in five
classes.

.. list-table::
   :header-rows: 1

   * - Class
     - Check and report line
     - Cause
     - Fix
   * - testbench
     - ``bench`` 11 of 16 items, ``test=read``: "a read started at the edge its
       write was taken is held"
     - The bench was written to the first read-hold rule. The design holds a
       read on the youngest earlier write and along the chain, and keeps the
       core down for AHB for 32 cycles after its reset.
     - the bench follows the settled rules (next run)
   * - testbench
     - ``bench``, ``test=regs``: "a read right behind a write returns
       226eaae6, expected CAFEF00D"
     - In Verilator only, the slave captured ``hwrite`` of the following read
       for a pipelined write.
     - race-free bench master (next run)
   * - gate level
     - ``gatesim`` 0 of 24: "read and write of word 63 on one edge"
     - The macro model stopped on a collision while the netlist started from
       all ones, before reset had acted.
     - the model returns the word inverted on a collision (commit 9f704be)
   * - logic
     - ``crossings``: "rst_n to g_snoop[0].u_snoop.bisnp_valid: stage 1 of 2
       must feed one flip-flop"
     - Synthesis built the scan bypass multiplexer of the reset synchronizer
       as an OA222 with a redundant term, so case analysis on ``scan_mode``
       did not cut ``rst_n`` from the synchronized reset.
     - the bypass is one AND-OR kit cell (commit 9f704be)
   * - logic
     - ``crossings``: "u_reg_bridge.idle_q matches no crossing";
       ``structure``: "ahb_htrans[0]" unread
     - a stale name in the crossing list, and an input the slave ignores by
       design
     - list mended, input listed with its reason (commit 9f704be)
   * - decks
     - ``drc``: "4 of 'Max. vertical width of M6 : 640nm' at (115.75, 28.68)"
     - shapes beside the lower macro row, found in 50 of 247 windows
     - under diagnosis in the layout flow
   * - project
     - ``record``: "runs/signoff.csv has no row for sbe"
     - no recorded run yet
     - the next whole run is recorded

Everything else passed on its own items: equivalence and the RTL proof (7 of
33,154 compare points rest on random cycles), placement, macros, grid, routing
(0 router violations), LVS, parasitics, timing in both modes at SS, TT and FF,
clocks, electrical, constraints, exceptions, power, IR drop and the throughput
goal.

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS
     - +69.2 ps
   * - hold slack, func, FF
     - +8.1 ps
   * - setup slack, shift, SS
     - +7.64 ns
   * - clock latency (mean arrival at SS) and skew
     - 198 ps, 29.7 ps
   * - port skew
     - 11.9 ps
   * - power on the workload run
     - 98.8 mW, of which 75.6 mW macros
   * - static IR drop
     - 8.8 mV, 1.26% of 0.7 V
   * - cells synthesized, placed with taps and buffers
     - 54,909 and 72,170
   * - core, die
     - 177.984 x 118.80 um, 182.304 x 123.12 um
   * - utilization (cells, taps and macros over the core)
     - 60.0%
   * - bench throughput
     - 1.0 lines/ns

Paths through the line buffer macros and the macro power rest on the macro's
typical-only Liberty, so those figures are estimates. The DRC deck ran on 50 of
the die's 247 windows, and 45,193 markers in 13 rules that stock blocks also
break were not judged. Coverage and mutants did not run, because bench runs
failed.
