Design repair after hold repair in the routing stage
====================================================

This run starts from the clock tree database of ``signoff_fixes_48.rst``. The
routing stage now repairs slew and capacitance once more after its hold repair,
and the final stage writes the violators of slew, capacitance and fanout to
``final_drv.rpt``. The routing and final stages took four and a half minutes on
8 threads. Paths that touch the macros rest on its typical-only Liberty, used at
every corner with a 10% derate, and are estimates.

.. image:: img/route_repair_48.png
   :width: 400

Results
-------

The second design repair found eleven slew violations, as many as sign-off had
found in the run before, and mended them mostly by sizing::

   [INFO RSZ-0034] Found 11 slew violations.
   [INFO RSZ-0039] Resized 12 instances.
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.

``final_drv.rpt`` is empty after extraction.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff_fixes_48``
     - This run
   * - sign-off slew violations at SS
     - 11, worst 397.8 ps
     - 0, worst 299.3 ps
   * - sign-off setup WNS at SS, ``func``
     - +63.1 ps
     - +69.2 ps
   * - sign-off hold WNS at FF, ``func`` and ``shift``
     - +7.2 ps
     - +8.1 ps
   * - sign-off setup WNS at SS, ``shift``
     - +7.64 ns
     - +7.64 ns
   * - flow setup WNS at SS, hold WNS at FF
     - +56.40 ps, +9.27 ps
     - +60.65 ps, +11.26 ps
   * - flow hold WNS with the fast corner alone
     - +9.27 ps
     - +9.83 ps
   * - global route, router DRC markers, antenna violations
     - 0 overflow, 0, 0
     - 0 overflow (2,306 gcell edges over the adjusted capacity), 0, 0
   * - cells, SLVT share
     - 72,169, 2.2%
     - 72,170, 2.2% (1,589 cells)
   * - cell area, final utilization
     - 12,688 um2, 60%
     - 12,689 um2, 60%
   * - clock insertion and skew at SS
     - 229.6 ps, 52.3 ps
     - 229.0 ps, 51.6 ps
   * - clock insertion and skew at FF
     - 151.5 ps, 31.1 ps
     - 151.6 ps, 31.6 ps

The die is 182.30 x 123.12 um (22,445 um2) and the core 177.984 x 118.80 um
(21,145 um2). The hand-off views of SS, TT and FF were written from this
database, each corner in a session of its own.

Sign-off
--------

The layout subset of sign-off (slack, electrical, clocks, placement, routing,
antenna, grid and macros) passed every item of its own. Each check failed only
on its pending row, under which nothing fails any more::

   FAIL  clocks       16 of 17 items passed, 2007 s
           fail pending/*: nothing fails under the pending row sbe:clocks: remove the row
   figures: die_area_um2=22445 core_area_um2=21144 cell_area_um2=10224 wire_length_um=7.1047e+05
   period_ns=1 setup_slack_ns=0.069205 hold_slack_ns=0.008076

The clock figures of sign-off are a latency of 198.0 ps at SS, a skew of
29.7 ps, a clock slew of 28.4 ps and a port skew of 11.9 ps. The worst setup
path at SS ends at the 32-bit increment of counter 10, and the worst hold path at
FF runs from ``fab_wr_be[5]`` into the ingress FIFO. The parasitics were read
with no warning about the macro clock nets. The early check on the
placed DEF passed its lock, placement, exceptions, constrained and sdc checks.

Not checked
-----------

Equivalence of the routed netlist, DRC and LVS of the GDS, power and IR drop
were not run, since they lie outside the layout subset of sign-off.
