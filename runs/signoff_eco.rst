Whole sign-off run of the ECO revision
======================================

The ECO layout of record ``eco_merge``, made by ``make eco`` from the final base
layout of ``signoff_fourth``, was judged by the whole sign-off command with
``signoff/sbe_eco.toml`` at commit 2bfe2bd, which holds the ECO testbench patch. The configuration includes the same locked limits, reads the patched
copy of the design and its synthesis, and holds the change to the base's final
DEF with its ``[frozen]`` table. The run took 59 minutes on 6 threads beside the
base's own run and recorded its figures in ``runs/signoff.csv`` under
``sbe_eco``. Its verdict was::

   SIGNOFF PASS sbe_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Report lines
------------

::

   PASS  frozen       8 of 8 items passed
     ports, pins, pin_order, outline, clock_tree, layer/M8, layer/M9 : 0 changes
     note clock_tree: frozen.except allows 1 changes
   PASS  goals        4 of 4 items passed
     cells_moved : 0 (at most 400)
   PASS  slack        42 of 42 items passed
     setup/func/SS : 0.01916 ns, u_tracker.start_addr_q[38] to u_tracker.g_read[2].held_q
     hold/func/FF : 0.002426 ns, g_snoop[6].u_snoop.bisnp_addr[27] to u_tracker.g_write[8].addr_q[45]/SI
     setup/shift/SS : 7.6479 ns, ahb_hready to u_ahb_slave.phase_q[1]
   PASS  mutants      2 of 2 items passed, 3373 s
     all : 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
     control : 95 % (at least 70), 19 of 20 caught
   PASS  ir           2 of 2 items passed, 2714 s
     drop/VDD : 1.1167 % (at most 3)
     drop/VSS : 1.4924 % (at most 3)

The one change that the clock tree allows is the merge flag's clock pin on an
existing leaf net. The surviving mutants are the two clock gate enables that
survive on the base too (numbered 12 and 91 here), which the plan lists with
their reasons.

Main figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (``signoff_fourth``)
     - ECO (this run)
   * - setup slack, ``func``, SS
     - +65.6 ps
     - +19.2 ps
   * - hold slack, ``func`` and ``shift``, FF
     - +3.4 ps
     - +2.4 ps
   * - setup slack, ``shift``, SS
     - +7.65 ns
     - +7.65 ns
   * - port skew on ``clk`` at FF
     - 10.2 ps
     - 10.5 ps
   * - power on the workload run (TT)
     - 97.9 mW
     - 98.1 mW
   * - IR drop, VDD and VSS
     - 1.12%, 1.48%
     - 1.12%, 1.49%
   * - coverage, lines and branches
     - 99.8%, 99.6%
     - 99.8%, 99.6%
   * - cells in synthesis, registers
     - 54,351, 10,202
     - 54,903, 10,203
   * - placed cells
     - 64,894
     - 66,990
   * - cells moved, added, removed, resized
     - not applicable
     - 0, 2,398, 302, 0
   * - nets rerouted
     - not applicable
     - 38,333
   * - throughput, worst accept to BISnp (workload run)
     - 1.0 lines/ns, 3 cycles
     - 1.0 lines/ns, 3 cycles

Sign-off's count of synthesized cells stands 10 below the synthesis report in
both revisions (54,361 and 54,913 in record ``eco_synth``).

Not checked
-----------

Paths that touch the macros rest on their typical-only Liberty, so their slack,
the power and the IR drop are estimates. The DRC deck read 50 of the 247 windows,
with 0 judged markers and 48,850 in rules that stock blocks break too.
