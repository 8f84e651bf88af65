ECO route with the base's nets moved last
=========================================

The ECO's sign-off goal ``nets_rerouted`` is at most 10,000 nets. On the base of
record ``shift_case``, with the ``scan_en`` port buffer, the route stage of
record ``eco_route_continue`` closed without routing every net again, but 10,220
nets counted as rerouted at sign-off, above the goal and above the 10,068 of the
base without the buffer. This record gives the route order that the stage now
has (``flow/eco_route.tcl``, with the layout hook ``hook_route_first``). The
base layout is that of record ``shift_case``, unchanged (DEF ``51b43143…``),
and so is the ECO's placement stage.

Cause
-----

Of the 10,220 nets, 5,719 were base nets whose wires the route moved, almost
all in the tracker band (record ``eco_route_continue``). Once the held wires
came back, the stage's continued route and its rip-up rounds had every net
free, and the router made room for the change's new wires by moving base nets
as readily as it moved the change's own. The change's nets (new, with changed
pins, or taken up across the overflow) are rerouted in any case, so every base
net that the router moved in their place added to the count.

Change
------

The layout tool's router takes a list of nets that it routes first and moves
last (*Tools*, section Layout hooks). Every detailed route of the stage now
gives it the 61,842 base nets whose wires the stage set aside, the 2,916 nets
taken up across the overflow among them. The router then makes room by moving
the change's own nets before it moves a base net, and the nets taken up claim
their tracks before the new nets do.

With the change, the stage ran as follows (its log,
``build/sbe_eco/logs/eco_route.log``, 8 threads)::

   nets taken up across the overflow: 2916
   nets held: 51438, changed nets free: 1453, free beside new cells: 7883
   continued route 1: 1495 violations before, 0 after
   base nets that the route changed: 5631
   revert round 6: 0 violations, 0 nets take the route's wire again, 767 keep the base's

The route with held wires left 1,495 violations, and the first continued call
closed them: no rip-up round was needed. The route stage took 927 s. The final
stage counted 9,331 nets rerouted: 1,996 new, 2,412 with changed pins, 68
removed and 4,855 base nets whose wires changed (``build/sbe_eco/reports/
eco_changes.rpt``), against 10,223 with 5,719 base nets moved before.

.. image:: img/eco_route_first.png
   :width: 600

The ECO layout of the flow at commit e56ceb1, drawn by ``scripts/picture.tcl``
from its final DEF and scaled to 1200 pixels. Its base is the base layout of
record ``shift_case``.

Nets rerouted, before and after
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Count
     - Record ``shift_case``
     - Record ``eco_route_continue``
     - This record
   * - nets rerouted at sign-off
     - 34,804
     - 10,220
     - **9,328**
   * - nets rerouted at the stage
     - 34,807
     - 10,223
     - 9,331
   * - base nets whose wires the route moved
     - full reroute
     - 5,719
     - 4,855
   * - new nets, nets with changed pins, removed nets
     - not split
     - 2,011, 2,425, 68
     - 1,996, 2,412, 68

Figures
-------

``make signoff SIGNOFF_ARGS=--record`` on the flow of commit e56ceb1, both
revisions, in 2,566 s. The base gave ``SIGNOFF PASS sbe: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record`` on the same
layout as record ``shift_case``, with every own check passing. The ECO passed
every check but one::

   FAIL  goals        5 of 6 items passed, 0 s
           fail pending/nets_rerouted: nothing fails under the pending row sbe_eco:goals:nets_rerouted: remove the row
   SIGNOFF FAIL sbe_eco (not signed off): 28 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults, record

With the row taken out of ``signoff/pending``, ``make signoff-eco
SIGNOFF_ARGS=--record`` on the same layout gave, in 1,640 s::

   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS sbe_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and ``runs/signoff.csv`` holds its figures.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ECO figure
     - Record ``eco_route_continue``
     - This record
   * - nets rerouted at sign-off (goal at most 10,000)
     - 10,220
     - **9,328**
   * - cells added, removed, moved
     - 2,096, 153, 0
     - 2,081, 153, 0
   * - cells of the repair on extracted routes, delay cells for the top
     - 20, 23
     - 11, 17
   * - setup at SS, ``func``
     - +24.0 ps
     - +24.3 ps
   * - hold at FF, ``func`` and ``shift``
     - +8.1 ps
     - +8.0 ps
   * - setup at SS, ``shift``
     - +7.647 ns
     - +7.647 ns
   * - hold at FF without input drivers, views
     - +7.4 ps
     - +5.3 ps
   * - cell area, power at TT
     - 9,522.2 um2, 97.86 mW
     - 9,521.6 um2, 97.87 mW
   * - clock insertion and skew at SS and FF (own check)
     - 236.8, 163.0 ps; 69.7, 52.9 ps
     - 231.0, 157.4 ps; 70.1, 52.1 ps
   * - port skew and output setup at SS, output hold at FF
     - 17.0 ps, +91.9 ps, +44.7 ps
     - 15.5 ps, +90.6 ps, +46.6 ps
   * - IR drop, VDD and VSS
     - 1.12%, 1.27%
     - 1.12%, 1.27%
   * - SLVT share (own check)
     - 8.8% (5,715 of 64,636)
     - 8.8% (5,715 of 64,621)
   * - ``clk`` mean arrival of the views at SS, TT and FF
     - 205.2, 163.3, 141.9 ps
     - 200.4, 159.1, 137.9 ps

Limiting paths of the ECO:

* Setup at SS: ``u_tracker.start_addr_q[23]`` to
  ``u_tracker.event_read_held``, +24.3 ps.
* Hold at FF, both modes: ``u_tracker.g_read[5].addr_q[19]`` to the SI pin of
  ``u_tracker.g_read[14].addr_q[19]``, +8.0 ps.
* Output hold at FF: ``g_snoop[2].u_snoop.bisnp_addr[36]`` to
  ``host_bisnp_addr[128]``, +46.6 ps.
* Hold at FF without input drivers, as the views are timed:
  ``fab_wr_data[230]`` to ``u_ingress.g_slot[1].data_q[230]``, +5.3 ps, a port
  path that the top's own driver lengthens.

Hashes of the ECO's files: DEF ``ad00b67e…``, GDS ``e0fa2f7c…``, netlist
``4bb3c593…``. The base's are those of record ``shift_case``; its DEF was
rebuilt to ``51b43143…`` on this machine.

Checks
------

* Base: SIGNOFF PASS with every own check of ``make signoff`` (SLVT share
  7.8%, ``func`` 22,949 and ``shift`` 23,059 endpoints timed with none
  unconstrained, scan shift, X check, views 13 of 13 and the script tests, each
  seen to fail on its broken inputs).
* ECO: SIGNOFF PASS. ``make eco-checks`` passed (clock, SLVT share 8.8%,
  floorplan, scan shift through all 16 chains, X check, power grid on M1 to M7
  unchanged, ``func`` 23,021 and ``shift`` 23,131 endpoints timed with none
  unconstrained). ``make eco-equivalence``: EQUIVALENT. ``make views-eco``:
  views check 13 of 13. ``make eco-base-paths``: 20 of the base's 20 worst
  paths found in the ECO, -22.1 to +6.3 ps, mean -1.1 ps.
* CI (``.ci/run``) from a fresh clone of commit 19749cc with an empty HOME
  passed in 336 s; it does not build the ECO's layout.
* ``make signoff`` from a fresh clone of commit 32acaf6 into an empty build
  folder, alone on the machine as one command, in 56 minutes: both revisions
  rebuilt to the hashes above, GDS included (base GDS ``e882f682…``), ``SIGNOFF
  PASS sbe: 28 passed`` and ``SIGNOFF PASS sbe_eco: 29 passed``, with every own
  check of both passing (base exit 0, ECO exit 0). In that clone sign-off's
  ``lock`` check was not applicable, since the source of the locked limits that
  it compares lies outside the repository; it passed in the working checkout.
* Not run on this layout: seeded DRC draws beyond sign-off's own, and
  ``signoff run --release``.

Attempts
--------

Scratch copies of the stage on the same placed database, none of them in the
flow but the last:

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - Attempt
     - Nets rerouted
     - What happened
   * - the order with the 59,321 base nets that keep their wires only, not the
       nets taken up across the overflow, 8 threads
     - not counted
     - 1,433 violations after the held route, 2,155 after its continued call;
       closed in rip-up round 1 and three continued calls; the route changed
       6,417 base nets, 741 got their wires back (5,676 moved, against 5,719
       without the order)
   * - the order with every base net that the stage set aside, 6 threads
     - 9,284 at the route stage
     - the same calls and counts as the flow's run on 8 threads, which the
       flow now has
