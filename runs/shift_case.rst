Shift timing with scan_en held on the SE pins
=============================================

Sign-off times mode ``shift`` with the constraints of ``constraints/sbe_shift.sdc``.
Up to commit 2bd52d3 they held ``scan_en`` at 1 on the port. The case value
reached the SE pin of every ``ICGx1``, and OpenSTA passes no clock through an
ICG cell whose SE is held at 1, so no register behind a clock gate was clocked in
``shift``: the FIFO slots, write staging, read capture and the address registers
of every write and read entry. The delivered views' SDC already held
``scan_en`` at 1 on the scan flip-flops and at 0 on the gates, so sign-off's
``shift`` and the top's differed. Sign-off's check of constrained endpoints
passed all the same, because it counts an endpoint that ``func`` times.

The constraints now hold SE at 1 on every scan flip-flop and at 0 on every
clock gate, and keep ``scan_mode`` at 1 on its port. The views scripts take the
rule from the constraints and refuse a ``shift`` SDC that holds ``scan_en`` on the
port. With its port free in ``shift``, ``scan_en`` needs an input delay and a
port buffer like any other input, which sign-off's first run on the new
constraints showed (below).

Endpoints timed
---------------

``scripts/mode_endpoints.py`` times each mode alone in OpenSTA (OpenROAD's
session, SS Liberty) and counts the endpoints that it leaves unconstrained. It
runs in CI on the placed base (``make mode-endpoints``), on both final layouts
in ``make signoff``, and ``tests/test_mode_endpoints.py`` puts the port-level
case back into a copy of the constraints and expects it to fail. On the placed
base, ideal clocks:

.. code-block:: text

   former constraints (commit 2bd52d3^)
   PASS func: 33330 of 33330 endpoints timed, 0 unconstrained
   FAIL shift: 26015 of 33330 endpoints timed, 7315 unconstrained
         scan_out[0]
         g_snoop[0].u_snoop.bisnp_addr[12]$_DFFE_PP_/SI
   mended constraints
   PASS func: 33330 of 33330 endpoints timed, 0 unconstrained
   PASS shift: 33330 of 33330 endpoints timed, 0 unconstrained

On the final base, with the tree's clocks propagated, ``shift`` timed 15,633 of
22,948 endpoints before and times 23,059 of 23,059 now; ``func`` times
22,949 of 22,949. The counts differ from the placed ones because there the SE
pins, which the case analysis makes constant, still count as endpoints, and
``shift`` counts 110 endpoints more than ``func`` on the final layout where
``func``'s constants cut them. The 7,315 endpoints untimed before were 5,462 SI
pins and 576 D pins of scan flip-flops, 1,276 write pins of the macros and
``scan_out[0]``: endpoints whose capturing register or every launching one sits
behind a clock gate.

Sign-off's own count of timed endpoints, taken over both modes, stays 45,877,
and its count of exceptions rises from 10 to 11 with the case analysis on the
SE pins.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Run
     - Layout
     - Result
   * - 1, constraints of bb892b2
     - the base of record ``hold_recovery_1_3``, unchanged
     - SIGNOFF FAIL on ``port_buffers`` (``scan_en`` met a scan flip-flop's SE
       pin and a repair buffer directly) and ``input_delay/shift`` (no input
       delay on ``scan_en``); ``shift`` setup at SS +7.647 ns and hold at FF
       +7.969 ps, as before
   * - 2, flow of 3dea3af
     - port buffer inserted at placement, ahead of design repair
     - the whole placement and tree moved: SIGNOFF FAIL on one SI pin at
       0.3209 ns of slew (limit 0.32) and the own clock check at 84.7 ps of
       skew at SS (limit 80); the ECO on it routed 9,397 nets again; not taken
   * - 3, flow of 7698c54
     - port buffer added after the last hold repair, placed alone and routed
       with its two nets only
     - base SIGNOFF PASS; ECO as below

In run 3 the routing stage of the top's delay cells adds the buffer last, just
inside the core above the ``scan_en`` pin, with every other cell locked, and
routes only ``scan_en`` and the buffer's output net again (the router reported
0 violations and 6 new vias). ``shift`` gives ``scan_en`` the shift budget of
the other inputs, 0 to 400 ps against ``clk``; every path from it ends on a
case-held SE pin, so the budget only satisfies the check of input delays.

The ECO on the base of run 3 does not route as before. Its contained route
held the base's wires and routed the changed nets with 398 violations left, where
the base of record ``hold_recovery_1_3`` left 1,159. The rip-up rounds at those
violations then went from 398 to 1,874, 2,428 and 4 violations, and with
violations left after the third round the stage routed every signal net but the
clock tree again, as it is written to. The revert pass gave 3,980 base nets
their wires back, and 34,807 nets count as rerouted, where 10,068 did. The
violations left lay in the tracker band (x 50 to 52 um, y 69 to 72 um in the
report of the scratch run below), about 70 um from the new buffer, so the
buffer itself is not in the way; the router's result on the band depends on the
whole database, and any change to the base changes it. A scratch copy of the
stage with up to six rip-up rounds left 6 violations after the fourth, from 4,
and was stopped; the flow keeps three rounds.

.. image:: img/shift_case.png
   :width: 600

The base layout of run 3, drawn by ``scripts/picture.tcl`` from its final DEF
and scaled to 1200 pixels. It is that of record ``hold_recovery_1_3`` with the
one buffer added at the ``scan_en`` pin on the south edge.

Figures
-------

Sign-off's figures are those of the two ``--record`` runs in
``runs/signoff.csv`` (``make signoff SIGNOFF_ARGS=--record`` at commit
1508213). The base gave ``SIGNOFF PASS sbe: 28 passed; not applicable:
frozen, antenna, rebuilt, levels, faults, record``, and the ECO ``SIGNOFF OPEN sbe_eco (not
signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels,
faults, record``, with ``goals nets_rerouted`` at 34,804 against at most 10,000,
the row listed in ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Base, ``hold_recovery_1_3``
     - Base, run 3
     - ECO, run 3
   * - setup at SS, ``func``
     - +78.5 ps
     - +78.5 ps
     - +43.0 ps (+28.6 before)
   * - hold at FF, ``func`` and ``shift``
     - +8.0 ps
     - +8.0 ps
     - +7.6 ps (+7.9 before)
   * - setup at SS, ``shift``
     - +7.647 ns
     - +7.647 ns
     - +7.650 ns
   * - endpoints timed in ``shift``, own check on the final layout
     - 15,633 of 22,948
     - 23,059 of 23,059
     - 23,131 of 23,131
   * - cell area, power at TT
     - 9,343.9 um2, 97.44 mW
     - 9,344.0 um2, 97.44 mW
     - 9,521.3 um2, 97.75 mW
   * - clock insertion and skew at SS and FF (own check)
     - 228.4, 157.4 ps; 68.6, 52.6 ps
     - 228.4, 157.4 ps; 68.6, 52.6 ps
     - 229.2, 157.8 ps; 67.9, 52.1 ps
   * - IR drop, VDD and VSS
     - 1.12%, 1.26%
     - 1.12%, 1.26%
     - 1.12%, 1.27%
   * - ECO nets rerouted, cells added, cells moved
     -
     -
     - **34,807**, 2,085, 0 (10,068, 2,142, 0 before)

The ECO's nets are counted by its final stage (``build/sbe_eco/reports/
eco_nets.rpt``); sign-off counts 34,804. Of its 2,085 new cells, 372 come from
the repair after the route, 22 from the repair on extracted routes and 10 are
delay cells for the top's hold margin.

Limiting paths
--------------

* Base setup at SS: ``fab_wr_valid`` to ``u_ingress.ready_q``, +78.5 ps.
* Base hold at FF, both modes: ``g_snoop[1].u_snoop.credit_q`` to
  ``u_tracker.g_write[12].addr_q[17]`` (SI), +8.0 ps.
* Base setup at SS in ``shift``: ``ahb_hready`` to ``u_ahb_slave.phase_q[1]``,
  +7.647 ns.
* ECO setup at SS: ``u_tracker.start_addr_q[23]`` to
  ``u_tracker.g_read[1].hold_index_q[5]``, +43.0 ps.
* ECO hold at FF, both modes: ``fab_wr_data[248]`` to
  ``u_ingress.g_slot[1].data_q[248]``, +7.6 ps.

Checks
------

* Base: every own check of ``make signoff`` passed (floorplan, clock, SLVT
  share 7.8%, both modes' endpoints, scan shift through all 16 chains, X check,
  views 13 of 13, and the script tests, each seen to fail on its broken inputs,
  the new one included).
* ECO: ``make eco-checks`` passed (clock, SLVT share 8.8%, floorplan, scan
  shift, X check, supply wires below M8 unchanged, both modes' endpoints).
  ``make eco-equivalence``: EQUIVALENT. ``make eco-base-paths``: 20 of the
  base's 20 worst paths found in the ECO, -24.2 to +21.1 ps, mean -3.3 ps.
  ``make views-eco``: views check 13 of 13. Timed without input drivers, as
  the views are, the ECO reads hold at FF +3.6 ps on ``fab_wr_data[248]``,
  where it read +5.5 ps before; the top's own driver lengthens that path.
* CI (``.ci/run``) from a fresh clone of commit e0e9254 with an empty HOME
  passed in 321 s; its placed part printed ``PASS func: 33330 of 33330
  endpoints timed, 0 unconstrained`` and the same for ``shift``.
* Not run on these layouts: seeded DRC draws beyond sign-off's own, and
  ``signoff run --release`` on either revision (the ECO's open goal fails it,
  and no release is made).

Clean checkout
--------------

``make signoff`` ran from a fresh clone of commit 35722d5 with an empty build
folder, alone on the machine, as one command. It rebuilt both revisions to the
same bytes as the layouts above:

.. code-block:: text

   51b4314347ccf25c67888b3751e6b83f22310510c38d13a39cca0d1274c45f3c  build/sbe/6_final.def
   e882f6827102c1035db7fda4c6ca6b24fabc4314ab4cc69bac56a8f0c90054c3  build/sbe/6_final.gds
   d6bacec3ded157e8464a48d4ffd615b084483cfa99737f3eedc13ff0e873623e  build/sbe/6_final.v
   4dc10997aef335de7feffe6e78cd39fc23db3f8a9b8b0d0ca51e759516348f92  build/sbe_eco/6_final.def
   381e06803f87c17be4ccbe1f3cfe208a0dbc3a5620a0166cf6d18966508f8d90  build/sbe_eco/6_final.gds
   9ccb9d03162bcb4c23ee98e569926cb0692fc1564a8ff648ecc719d63e637685  build/sbe_eco/6_final.v

The base's part gave ``SIGNOFF PASS sbe: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults`` with its own checks passing (views 13 of 13
and the script tests among them). The ECO's part gave ``SIGNOFF OPEN sbe_eco
(not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt,
levels, faults``, with ``goals nets_rerouted`` at 34,804 and ``make
eco-checks`` passing. The command ended with ``signoff: base exit 0, ECO exit
0, 3533 s``. It is not a SIGNOFF PASS on both revisions, since the ECO's goal
is open.

