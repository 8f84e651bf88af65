Hold margin from the offset of the port budgets
===============================================

This run takes the netlist and flow of ``m6_width_48.rst`` (RTL commit 9f704be,
M8 straps of the macro grid 0.6 um wide) with the hold margin of the clock tree
and routing stages lowered from 20 to 15 ps. The flow ran from the floorplan to
the GDS in 7 minutes 26 seconds on 8 threads. Paths that touch the macros
rest on its typical-only Liberty, used at every corner with a 10% derate, and
are estimates.

.. image:: img/hold_margin_48.png
   :width: 400

Diagnosis
---------

The margin had gone from 10 to 20 ps in ``signoff_fixes_48`` because sign-off,
which times each corner alone, found input paths about 10 ps shorter at FF than
the stages, which time both corners in one session. That difference was put down
to the driving cell of the inputs. Nearly all hold buffers come from the margin.
Before the clock tree stage's hold repair, 82 endpoints missed hold at 0 ps,
against 7,282 below 20 ps.

The final database of ``m6_width_48`` was timed after extraction in three ways.
A fast-library driving cell for hold, set in the session with both corners,
changed no slack. With the fast corner alone, the input path from
``rdp_start_addr[7]`` kept every cell and wire delay, and only the clock latency
under its input delay changed::

   both corners   128.04  128.04   clock network delay (propagated)   slack 25.97
   fast alone     121.14  121.14   clock network delay (propagated)   slack 19.07

The port budgets of the constraints count from a reference register, the one
whose clock latency lies nearest the mean over the corners of the session. With
both corners loaded, that register's fast latency is 6.9 ps above the fast mean,
so the stages see every input path at FF 6.9 ps longer than sign-off does. At SS
the same offset is 15 ps, and SS hold on input paths still had 24 ps.

The rest of the margin is lost between the global routing estimate of the
routing stage's repair and extraction. After a margin of 20 ps, the worst
register-to-register hold slack after extraction was 14.73 ps, so about 5 ps is
lost. An input path then needs about 12 ps, and 15 ps leaves 3 ps for the
difference between the flow's timer and sign-off's.

Results
-------

Flow figures are from the final stage's report after extraction with both
corners in one session, and from the same database timed with the fast corner
alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``m6_width_48``, margin 20 ps
     - This run, margin 15 ps
   * - sign-off hold WNS at FF, ``func`` and ``shift``
     - not run
     - +2.4 ps
   * - flow setup WNS at SS
     - +46.20 ps
     - +55.11 ps
   * - flow hold WNS at FF, with the fast corner alone
     - +14.73 ps, +9.73 ps
     - +8.44 ps, +2.97 ps
   * - hold buffers
     - 10,103
     - 6,952
   * - cells, SLVT share
     - 72,436, 3.4%
     - 69,203, 3.4% (2,366 cells)
   * - cell area, final utilization
     - 12,631 um2, 60%
     - 12,407 um2, 59%
   * - global route
     - 0 overflow
     - 0 overflow (1,891 gcell edges over the adjusted capacity)
   * - router DRC markers, antenna violations
     - 0, 0
     - 0, 0
   * - clock insertion and skew at SS
     - not measured
     - 228.0 ps, 51.7 ps
   * - clock insertion and skew at FF
     - not measured
     - 150.1 ps, 33.7 ps

The die is 182.30 x 123.12 um and the core 177.984 x 118.80 um, at a starting
utilization of 51.5%. The worst hold path at FF in sign-off runs from
``fab_wr_addr[29]`` to ``u_ingress.g_slot[1].addr_q[29]``, an input path as
expected. The worst setup path of the flow at SS ends at
``u_regs.resp_rdata[11]``. The equivalence check of its placed netlist against
the RTL passed. The floorplan check passed all of its items.

Sign-off
--------

The second whole sign-off run (``signoff_second.rst``) judged this layout. Every
check passed on its own items but the mutant check, a testbench matter, with
setup at SS +66.1 ps and hold at FF +2.4 ps in both modes.

Open
----

Hold at FF has 2.4 ps on the input path from ``fab_wr_addr[29]``, the smallest
margin of the layout. The RTL at freeze moved the head's address out of the
FIFO slots (``freeze_48.rst``), so that path ends at other registers there.
