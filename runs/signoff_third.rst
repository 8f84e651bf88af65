Third whole sign-off run
========================

The layout of run ``freeze_48`` (the frozen RTL at commit a089eb5, the flow at
commit dec944c) was frozen in a copy and judged by the whole sign-off command
in both modes and at every corner, with the testbench, configuration and empty
pending list of commit 451b85e. The run took about 100 minutes on 8 threads and
recorded its figures in ``runs/signoff.csv``. Its verdict was::

   SIGNOFF PASS sbe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The checks that do not apply are the ECO's frozen table, which this revision
has none of, the antenna rules, which the kit lacks, the views of hardened
blocks and the fault list, which this flat block has none of, and the
comparison of recorded figures, since this was the first run to record any.

Report lines
------------

::

   PASS  slack        42 of 42 items passed, 2036 s
     setup/func/SS : 0.06648 ns, u_ingress.head_addr_q[34] to u_tracker.g_read[15].hold_index_q[0]
     hold/func/FF : 0.008723 ns, u_linebuf.stage_be[60] to u_linebuf.u_data7.u_ram/wmask_in[33]
     setup/shift/SS : 7.6431 ns, ahb_hready to u_ahb_slave.phase_q[1]
   PASS  clocks       16 of 16 items passed, 5786 s
     port_skew/func/SS/clk : 0.010036 ns (at most 0.05), mean 0.1943; 0 of 2471 port registers over
   PASS  mutants      2 of 2 items passed, 5220 s
     all : 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
     control : 95 % (at least 70), 19 of 20 caught
   PASS  coverage     3 of 3 items passed, 4761 s
     lines : 99.846 % (at least 90), 647 of 648 covered; not rtl/sbe_region_table.sv:55
   PASS  gatesim      24 of 24 items passed, 4991 s
   PASS  drc          3 of 3 items passed, 4996 s
     note: the deck ran on 50 of the die's 247 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 5461 s
     drop/VDD : 1.055 % (at most 3), 7.38 mV at output8345 (179.739, 31.59)

Main figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Second run (``hold_margin_48``)
     - This run (``freeze_48``)
   * - setup slack, func, SS
     - +66.1 ps
     - +66.5 ps
   * - hold slack, func and shift, FF
     - +2.4 ps
     - +8.7 ps
   * - setup slack, shift, SS
     - +7.66 ns
     - +7.64 ns
   * - clock arrival at SS (mean), port skew on ``clk``
     - 192 ps, 8.4 ps
     - 194 ps, 10.0 ps
   * - power on the workload run (TT), of which macros
     - 98.7 mW
     - 99.0 mW, 75.6 mW
   * - IR drop, VDD and VSS
     - 1.06%, 0.97%
     - 1.06%, 1.04%
   * - coverage, lines and branches
     - 98.6%, 98.7%
     - 99.8%, 99.6%
   * - mutants, all and control
     - 21 of 30, 14 of 20
     - 28 of 30, 19 of 20
   * - synthesis cells (sign-off's count), placed cells
     - 54,547, 69,203
     - 54,351, 70,083
   * - throughput on the workload run
     - 1.0 lines/ns
     - 1.0 lines/ns

Limits of the run
-----------------

Paths that touch the macros rest on their typical-only timing views, and power
and IR drop count each macro at what its Liberty and the limits state, so these
figures are estimates. The worst hold path at FF ends at a macro's write mask
pin and is one of them. The DRC deck ran on 50 of the die's 247 windows, and
46,132 markers in 15 rule classes that stock blocks also break were not judged.
The RTL proof rests 7 of its 33,154 compare points (``u_regs.resp_rdata``) on
20,000 random cycles. Three mutants survive: two enables of clock gates that
only save power, and the reset bypass input, which matters only with
``scan_mode`` high. The crossings check took the two listed ``rst_n`` crossings
on their written reasons without verifying them.
