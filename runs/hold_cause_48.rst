Hold repair at its causes
=========================

This run takes the frozen netlist of ``freeze_48`` (RTL a089eb5, 54,361 cells)
through the layout stages of commit 2a0593e on 8 threads, from the floorplan to
the GDS in 9 minutes. Only the clock tree and hold repair differ from
``freeze_48``. Paths that touch the macros rest on the macro's typical-only
Liberty and are estimates.

.. image:: img/hold_cause_48.png
   :width: 500

Diagnosis
---------

``freeze_48`` carried 8,519 hold buffers (cells named by the hold repair in its
final netlist), 12% of its placed cells, for a 15 ps
margin that stood in for two faults of the flow: the stages timed hold with both
corners loaded, and they estimated wires from the platform's values. Each buffer
chain was traced on the final database to the pin it serves and to the start of
its path. The 6,952 of ``hold_margin_48`` were counted on the netlist before the
RTL freeze.

.. list-table::
   :header-rows: 1

   * - Class
     - ``freeze_48``
     - This run
   * - scan-in hops (register to the next flip-flop's SI)
     - 3,896
     - 1,569
   * - functional paths (register to D)
     - 2,682
     - 1,052
   * - input ports
     - 1,165
     - 696
   * - macro write pins
     - 776
     - 357
   * - all hold buffers
     - 8,519
     - 3,674

With the fast corner alone and the estimates of the new flow, the clock tree
database (before any hold repair) missed hold at 0 ps on 1,161 endpoints: 485
macro write pins, 442 input ports to the ingress FIFO, 216 scan-in pins and 18
functional pins.

Macro pins. The macro asks 50 ps of hold at its write pins. Its clock buffer was
fed one level above the leaves and arrived 30 ps after the staging registers
(101.0 against 70.8 ps at FF after extraction), while clock to output and the
inverter give only 40 ps. Every write pin needed about four buffers::

   u_linebuf.g_stage[3].data_q[12]/CLK   70.78
   _065303_/Y (INVx2)                   111.36   data arrival
   u_linebuf.u_data3.u_ram/wclk         101.04
   library hold time                     50.00   required 150.20, slack -38.84

Input ports. The port budgets count from a register at the mean clock arrival.
With both corners loaded, that register's fast latency lay 6.9 ps above the fast
mean (``hold_margin_48``), so the stages saw input paths longer than sign-off
does and needed the margin to cover it.

Estimates. The stages estimated wires from the platform's resistance and
capacitance values alone. On the macro clock the placement estimate was 40 ps
off extraction, so the repair before routing did not see the macro misses at
all, and the margin had to cover the gap.

Fix
---

* Every hold repair runs in a session that loads the fast corner alone, as
  sign-off times hold, so the port budgets refer to the fast mean.
* The estimates follow the extraction rules (a hook of the layout tool), and a
  last hold repair runs on the extracted routes after detailed routing, with its
  own placement and routing of the touched nets.
* Each macro clock buffer is fed three levels above the leaves, so the macros
  are clocked ahead of their staging registers. Tried on the clock tree database
  with the new estimates, feeding one, two and three levels higher than before
  gave these figures (ps):

  .. list-table::
     :header-rows: 1

     * - Feed
       - Write hold at FF
       - Write pins below 0
       - Write setup at SS
       - Read setup at SS
     * - leaf branch (before)
       - -41.06
       - 583
       - 104.28
       - 643.49
     * - one level higher
       - -23.50
       - 403
       - 84.30
       - 667.18
     * - two levels higher (chosen)
       - -8.23
       - 65
       - 64.77
       - 702.04
     * - three levels higher
       - 3.46
       - 0
       - 45.54
       - 723.04

  Two levels higher leaves the write paths about as much setup slack as the
  match stage has.
* The margin of every repair falls from 15 to 2 ps. It covers the difference
  between the layout tool's timer and sign-off's, which was 0.4 ps on the worst
  path here (3.1 ps in the stage's report against 3.5 ps in sign-off).

Results
-------

Sign-off figures are from ``signoff run --only slack`` on this layout. The
tracker band is the core from its west edge to x = 82 um, and its congestion is
that of a fresh global route of the final database, read over the band's
gcells.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``freeze_48``
     - This run
   * - sign-off hold WNS at FF, ``func`` and ``shift``
     - +8.7 ps, +8.7 ps
     - +3.5 ps, +3.5 ps
   * - sign-off setup WNS at SS, ``func``
     - +66.5 ps
     - +47.3 ps
   * - hold buffers
     - 8,519
     - 3,674
   * - placed cells, without fill and taps
     - 70,083
     - 64,877
   * - cell area, final utilization
     - 12,501 um2, 59%
     - 12,023 um2, 57%
   * - tracker band, mean gcell use
     - 78.1%
     - 77.1%
   * - tracker band, gcells at 90% or more
     - 10,269
     - 8,896
   * - clock skew at SS and FF (own check)
     - 53.7 ps, 37.8 ps
     - 63.5 ps, 51.0 ps

The worst setup path moved from the match stage to the 32-bit event counters
(``u_counters.count_q[8][0]`` to ``[30]``), which lost about 20 ps to cell sizing
that differs between the runs. The skew grew because the macros are now the
earliest clock pins (``u_linebuf.u_data0.u_ram/rclk``), by design. Both stay
within the specification's 80 ps.

Open
----

The scan-in hops are the largest class left. Their buffers cover the skew
between neighbours of a chain that sit on different leaves. A chain order that
follows the clock leaves after the tree would remove most of them, and was not
tried.

The input-port buffers rest on a fault of the flow found after this run. The
port budgets refer to the register nearest the mean clock arrival, and the layout
tool picks it when the constraints are read. The hold sessions read them before
any parasitics, so the pick is made on a tree without wires. Timed so, the final
layout misses hold at FF by 20.1 ps on input paths into the FIFO slots, where a
session that reads the constraints after a SPEF, as the views check does, finds
+2.7 ps without input drivers and sign-off +3.4 ps. The hold repairs before
routing therefore padded input paths that sign-off finds long enough. Reading
the constraints again after the parasitics in those sessions may remove many
of the 696 input-port buffers, and was not tried.
