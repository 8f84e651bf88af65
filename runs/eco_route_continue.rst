ECO route continued from its wires
==================================

The ECO's sign-off goal ``nets_rerouted`` is at most 10,000 nets. On the base of
record ``shift_case``, with the ``scan_en`` port buffer, the ECO's route stage
fell back to routing every signal net, and 34,807 nets counted as rerouted at the
stage (34,804 at sign-off), where 10,068 had on the base without the buffer.
This record finds why and gives the route stage that the flow now has
(``flow/eco_route.tcl``). The base layout is that of record ``shift_case``,
unchanged (DEF ``51b43143…``).

What the route did
------------------

The stage's log of record ``shift_case`` shows the route with held wires end at
0 violations of its own, with one warning: ``DRT-9828 398 signal net(s) marked
special stay as they are: open``. These 398 nets are changed nets that kept
their wires: the netlist update gave each a new pin, on a new cell or on the new
flip-flop, and the stage held their wires as special wire, which the router
leaves as it is, so their new pins were never reached. Once the held wires came
back, the check read the 398 opens, and the rip-up rounds took up the 2,728 nets
at the violations and routed them again, with 1,874, 2,428 and 4 violations left.
Each of those router calls ended with ``DRT-9910 ... this call does not close
the route`` and ``A further call goes on from these wires and may close the
route``: the router stops a call once the count stops falling, and the stage
took further nets up instead of going on from the wires.

A scratch copy of the stage's database after the third rip-up round, routed
once more from its wires with nothing taken up (on 4 threads), went from 4
violations to 0 in one call of 397 s.

Change
------

* A changed net that kept its wire is free in the route with held wires, like
  the nets beside new cells, so that the router can reach its new pin.
* Where a router call leaves violations, the route is continued from its wires,
  without taking a net up, for as long as each call lowers the count, up to three
  calls. Only the violations that the continued route leaves send their nets
  to the rip-up rounds, and each round is continued in the same way. The full
  reroute stays the last resort and was not needed.

With the change, the stage on the same database ran as follows (its log,
``build/sbe_eco/logs/eco_route.log``, 8 threads)::

   nets held: 51438, changed nets free: 1453, free beside new cells: 7883
   route with held nets: 1,401 violations left
   continued route 1: 1401 violations before, 1995 after
   rip-up round 1: 345 violations left
   continued route 1: 345 violations before, 111 after
   continued route 2: 111 violations before, 0 after
   base nets that the route changed: 6374
   revert round 6: 0 violations, 0 nets take the route's wire again, 688 keep the base's

The full reroute was not needed. The revert pass gave 688 of the 6,374 changed
base nets their wires back, and the final stage counted 10,223 nets rerouted:
2,011 new, 2,425 with changed pins, 68 removed and 5,719 base nets whose wires
changed (``build/sbe_eco/reports/eco_changes.rpt``). Before the change the
stage counted 34,807.

.. image:: img/eco_route_continue.png
   :width: 600

The ECO layout of the flow at commit 45a1386, drawn by ``scripts/picture.tcl``
from its final DEF and scaled to 1200 pixels. Its base is the base layout of
record ``shift_case``.

Figures
-------

``make signoff SIGNOFF_ARGS=--record`` at commit 45a1386, both revisions,
renewed ``runs/signoff.csv``. The base gave ``SIGNOFF PASS sbe: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record``, on the same
layout as record ``shift_case``. The ECO gave::

   OPEN  goals        4 of 5 items passed, 0 s
           fail nets_rerouted: 10220 (at most 10000) [open: ...]
   SIGNOFF OPEN sbe_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ECO figure
     - Record ``shift_case``
     - This record
   * - nets rerouted, stage and sign-off
     - 34,807, 34,804
     - **10,223**, **10,220**
   * - cells added, removed, moved
     - 2,085, 153, 0
     - 2,096, 153, 0
   * - cells of the repair on extracted routes, delay cells for the top
     - 22, 10
     - 20, 23
   * - setup at SS, ``func``
     - +43.0 ps
     - +24.0 ps
   * - hold at FF, ``func`` and ``shift``
     - +7.6 ps
     - +8.1 ps
   * - setup at SS, ``shift``
     - +7.650 ns
     - +7.647 ns
   * - hold at FF without input drivers, views
     - +3.6 ps
     - +7.4 ps
   * - cell area, power at TT
     - 9,521.3 um2, 97.75 mW
     - 9,522.2 um2, 97.86 mW
   * - clock insertion and skew at SS and FF (own check)
     - 229.2, 157.8 ps; 67.9, 52.1 ps
     - 236.8, 163.0 ps; 69.7, 52.9 ps
   * - port skew and output setup at SS, output hold at FF
     - 15.8 ps, +95.2 ps, +46.0 ps
     - 17.0 ps, +91.9 ps, +44.7 ps
   * - IR drop, VDD and VSS
     - 1.12%, 1.27%
     - 1.12%, 1.27%
   * - SLVT share (own check)
     - 8.8%
     - 8.8% (5,715 of 64,636)

Limiting paths of the ECO:

* Setup at SS: ``u_tracker.start_addr_q[23]`` to
  ``u_tracker.event_read_held``, +24.0 ps.
* Hold at FF, both modes: ``u_counters.increment_q[8][0]`` to
  ``u_counters.count_q[8][0]``, +8.1 ps.
* Output hold at FF: ``g_snoop[5].u_snoop.bisnp_addr[19]`` to
  ``host_bisnp_addr[249]``, +44.7 ps.

Hashes of the ECO's files: DEF ``09d9994f…``, GDS ``3e64763a…``, netlist
``e7a9b70a…``. The base's are those of record ``shift_case``.

Checks
------

* ``make signoff SIGNOFF_ARGS=--record`` at commit 45a1386 ended with base exit
  0 and ECO exit 0 in 1,890 s. Base: SIGNOFF PASS with every own check of
  ``make signoff`` (SLVT share 7.8%, ``func`` 22,949 and ``shift`` 23,059
  endpoints timed with none unconstrained, scan shift, X check, views and the
  script tests, each seen to fail on its broken inputs).
* ECO: ``make eco-checks`` passed (clock, SLVT share 8.8%, floorplan, scan
  shift through all 16 chains, X check, power grid on M1 to M7 unchanged,
  ``func`` 23,021 and ``shift`` 23,131 endpoints timed with none
  unconstrained). ``make eco-equivalence``: EQUIVALENT. ``make views-eco``:
  views check 13 of 13. ``make eco-base-paths``: 20 of the base's 20 worst
  paths found in the ECO, -26.1 to +3.3 ps, mean -3.5 ps.
* CI (``.ci/run``) from a fresh clone of commit 7a93f46 with an empty HOME
  passed in 361 s; it does not build the ECO's layout.
* Not run on this layout: seeded DRC draws beyond sign-off's own, and
  ``signoff run --release`` (the ECO's open goal fails it).

Open
----

The ECO reroutes 10,220 nets by sign-off's count, over the goal of 10,000 and
over the 10,068 of the base without the ``scan_en`` buffer. The row in
``signoff/pending`` gives the figure and cause.

Attempts
--------

Scratch copies of the stage on the same placed database (``6_1_eco_place.odb``),
with the thread count given; none of them is in the flow.

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - Attempt
     - Nets rerouted
     - What happened
   * - flow of commit 7698c54 (record ``shift_case``), 8 threads
     - 34,807
     - 398 opens after the held route; rip-up rounds left 4; full reroute
   * - changed nets free, then rounds that free the held nets within 0.5, 1, 2,
       4 and 8 um of each violation, 8 threads
     - not counted
     - 1,400 violations after the held route, 1,389 after five rounds, each
       call stopping after 4 passes; stopped
   * - flow of 7698c54, then every signal net within 1 um of the 4 violations
       left taken up and routed again, 8 threads
     - not counted
     - 506 nets taken up, 2,466 violations after the call; stopped
   * - continued route with changed nets held, 8 threads
     - not counted
     - closed in rip-up round 2; the route changed 6,888 base nets, 968 got
       their wires back (5,920 moved, against 5,686 in the flow)
   * - continued route with changed nets free (the flow), 6 threads, through
       the final stage
     - 10,223
     - the same calls and counts as on 8 threads
   * - the flow without the take-up across the overflow, changed nets free with
       their wires, 8 threads
     - not counted
     - 11,125 violations after the held route, 7,628 after the first rip-up
       round's continued route; stopped
   * - the flow without the take-up across the overflow, changed nets' wires
       taken up, 6 threads
     - not counted
     - closed in rip-up round 1; the route changed 6,762 base nets, 866 got
       their wires back (5,896 moved)
   * - the flow, then the 3,666 base nets whose given-back wires meet new ones
       routed once more from fresh guides with every base wire held, so that the
       nets they displace keep theirs, 6 threads
     - not counted
     - the router's first pass left 317,731 violations and ended at once
       (``DRT-9910 ... this layout does not close``, pins and wires hemmed in
       across the band), leaving the 3,666 nets open; stopped

Cause of the miss that is left
------------------------------

Of the nets rerouted, about 4,500 are new, removed or changed in their pins and
are rerouted by any ECO of this netlist. The rest are base nets whose wires the
route moved. The revert pass gives every moved base net its base wire back
unless that wire meets a violation, and repeats that until none does, so it
keeps each base wire that fits beside the new ones. About 2,500 of the moved base
nets are among the 2,916 that the stage takes up across the overflow of the
tracker band, and most of the others lie in the band too (read from the stage's
net list against the base's DEF). Routed without that take-up, the stage moved
more base nets (5,896 against 5,686), so the take-up stays. Routing the base
nets that cannot have their wires back once more round the held base wires, so
that the nets they displace in turn keep theirs, found no room in the band. The band has no
room for the change's new wires without moving about as many base nets as
before the ``scan_en`` buffer (5,524 at the stage of record
``hold_recovery_1_3``).
