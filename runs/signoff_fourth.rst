Fourth whole sign-off run, final base layout
============================================

The final base layout (the frozen RTL at commit a089eb5, the flow at commit
2bfe2bd, with hold repaired at its causes and the input nets held after
placement) was frozen in a copy and judged by the whole sign-off command in both
modes and at every corner, with the testbench and configuration of commit
2bfe2bd and an empty pending list. The run took 60 minutes on 6 threads beside
other jobs and recorded its figures in ``runs/signoff.csv``. Its verdict was::

   SIGNOFF PASS sbe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The checks that do not apply are the ECO's frozen table, which this revision has
none of, the antenna rules, which the kit lacks, the views of hardened blocks and
the fault list, which this flat block has none of, and the comparison of
recorded figures, which a run with ``--record`` writes instead.

.. image:: img/signoff_fourth.png
   :width: 500

Report lines
------------

::

   PASS  slack        42 of 42 items passed, 1425 s
     setup/func/SS : 0.06563 ns, u_counters.count_q[6][0] to u_counters.count_q[6][31]
     hold/func/FF : 0.003443 ns, g_snoop[6].u_snoop.bisnp_addr[27] to u_tracker.g_write[8].addr_q[45]/SI
     setup/shift/SS : 7.6495 ns, ahb_hready to u_ahb_slave.phase_q[1]
   PASS  electrical   13 of 13 items passed, 1419 s
   PASS  clocks       16 of 16 items passed, 3600 s
     port_skew/func/FF/clk : 0.010188 ns (at most 0.05), mean 0.1383; 0 of 2471 port registers over
   PASS  mutants      2 of 2 items passed
     all : 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
     control : 95 % (at least 70), 19 of 20 caught
   PASS  ir           2 of 2 items passed, 2307 s
     drop/VDD : 1.1166 % (at most 3), 7.82 mV at output8890 (179.901, 32.67)
     drop/VSS : 1.4793 % (at most 3), 10.4 mV at rebuffer5469 (95.418, 53.46)
   PASS  drc          3 of 3 items passed, 2902 s
     note: the deck ran on 50 of the die's 247 windows; --seed draws others

Main figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Third run (``freeze_48``)
     - This run
   * - setup slack, ``func``, SS
     - +66.5 ps
     - +65.6 ps
   * - hold slack, ``func`` and ``shift``, FF
     - +8.7 ps
     - +3.4 ps
   * - setup slack, ``shift``, SS
     - +7.64 ns
     - +7.65 ns
   * - clock arrival at SS (mean), port skew on ``clk``
     - 194 ps, 10.0 ps
     - 202 ps, 10.2 ps
   * - power on the workload run (TT), of which macros
     - 99.0 mW, 75.6 mW
     - 97.9 mW, 75.6 mW
   * - IR drop, VDD and VSS
     - 1.06%, 1.04%
     - 1.12%, 1.48%
   * - coverage, lines and branches
     - 99.8%, 99.6%
     - 99.8%, 99.6%
   * - mutants, all and control
     - 28 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - placed cells, cell area
     - 70,083, 10,037 um2
     - 64,894, 9,543 um2
   * - throughput, worst accept to BISnp (workload run)
     - 1.0 lines/ns, not printed
     - 1.0 lines/ns, 3 cycles

The worst setup path is the 32-bit event counter, whose slack varies by some
20 ps between runs with the cell sizing of repair. The worst hold path is a
scan-in hop. The reset bypass mutant of the third run is killed by the
``reset_sync`` run, and the two survivors are the clock gate enables that the
plan lists with their reasons.

Not checked
-----------

Paths that touch the macros rest on their typical-only Liberty, so their slack,
the power and the IR drop are estimates. The DRC deck read 50 of the 247
windows. The seeded draws of record ``drc_windows`` add others.
