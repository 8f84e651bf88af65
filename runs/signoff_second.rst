Second whole sign-off run
=========================

The layout of run ``hold_margin_48`` (RTL at commit 9f704be, 48 write entries,
the flow at commit dec944c) was rebuilt from the committed files, frozen in a
copy and judged by the whole sign-off command in both modes and at every corner,
with the testbench of commit a07d429. The run took 65 minutes on 8 threads. Its
verdict was SIGNOFF FAIL, but every failing check failed only on its own pending
row, written for the misses of the first whole run, which the command rejects
once nothing fails under it::

   FAIL  gatesim      24 of 25 items passed, 3516 s
           fail pending/*: nothing fails under the pending row sbe:gatesim: remove the row
   FAIL  drc          3 of 4 items passed, 3493 s
           fail pending/*: nothing fails under the pending row sbe:drc: remove the row
   OPEN  mutants      1 of 2 items passed, 3904 s
           fail all: 70 % (at least 85), 21 of 30 caught (2 others proved equivalent)
   SIGNOFF FAIL sbe (not signed off): 23 passed; failed: gatesim, structure,
   crossings, drc, record; open: mutants

The same held for ``structure``, ``crossings`` and ``record``. Those five rows
were removed. The one real miss is the mutant check, which catches 21 of 30
mutants over all modules against a bar of 26. The control draw passes at 14 of
20. Most survivors sit in write and read entries that no directed run used in
the case that the mutant breaks, so the testbench sweeps every entry through
those cases in the next run.

All of the first run's faults are gone. The testbench passes all twelve runs,
and every run passes on the synthesized and the routed netlist from three random
starts and from all ones. The crossing check finds ``rst_n`` only at the reset
synchronizer. The DRC deck found no marker outside the rule classes that stock
blocks break, so the M6 width markers are gone.

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - First run (``route_repair_48``)
     - This run (``hold_margin_48``)
   * - setup slack, func, SS
     - +69.2 ps
     - +66.1 ps
   * - hold slack, func, FF
     - +8.1 ps
     - +2.4 ps (``fab_wr_addr[29]`` to a FIFO slot)
   * - setup slack, shift, SS
     - +7.64 ns
     - +7.66 ns
   * - clock arrival at SS (mean), port skew on ``clk``
     - 198 ps, 11.9 ps
     - 192 ps, 8.4 ps
   * - power on the workload run (TT)
     - 98.8 mW
     - 98.7 mW
   * - IR drop, VDD and VSS
     - 1.26%
     - 1.06%, 0.97%
   * - coverage, lines and branches
     - not judged
     - 98.6%, 98.7%
   * - mutants, all and control
     - not judged
     - 21 of 30, 14 of 20
   * - DRC markers outside the stock rule classes
     - 4 (M6.W.2)
     - 0
   * - throughput on the workload run
     - 1.0 lines/ns
     - 1.0 lines/ns

The paths that touch the macros rest on their typical-only timing views and are
estimates, as are power and IR drop, which count each macro at what its Liberty
and the limits state. The DRC deck ran on 50 of the die's 247 windows.
