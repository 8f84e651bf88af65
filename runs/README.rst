Layout runs
===========

Each run takes a synthesized netlist of ``sbe`` through the layout stages in
``flow/`` to a routed database and its GDS. Setup figures are at SS and hold
figures at FF, both in ``func``, from the final stage's report after extraction.
That report times both corners in one session, and sign-off's own figures stand
in the records where they differ. Every path that touches a line buffer macro
rests on the macro's typical-only Liberty, used at every corner with a 10%
derate, so those figures are estimates. Overflow is that of the global route
after repair, and the DRC count is that of the router's checker. Area is the
standard cell and macro area of the final stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit or netlist
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC count
     - Area
     - Notes
   * - ``first_pass_64``
     - 64-entry netlist, before 92e3eed
     - GDS
     - -27.36 ps
     - -110.44 ps
     - -2.04 ps
     - 0
     - 0
     - 13,995 um2
     - core 187.92 x 125.28 um, snoop address read misses setup
   * - ``outline_48``
     - RTL d99edfe, 48 entries
     - GDS
     - +46.11 ps
     - 0
     - +4.04 ps
     - 0
     - 0
     - 12,261 um2
     - core 177.984 x 118.80 um, sign-off finds four layout faults
   * - ``signoff_fixes_48``
     - RTL d99edfe, 48 entries
     - GDS
     - +56.40 ps
     - 0
     - +9.27 ps
     - 0
     - 0
     - 12,688 um2
     - port buffers, hold margin 20 ps, blockages and macro clock names mended, slew of 11 hold buffers over the limit
   * - ``route_repair_48``
     - RTL d99edfe, 48 entries
     - GDS
     - +60.65 ps
     - 0
     - +11.26 ps
     - 0
     - 0
     - 12,689 um2
     - design repair after hold repair in the routing stage, layout checks of sign-off pass
   * - ``m6_width_48``
     - RTL 9f704be, 48 entries
     - GDS
     - +46.20 ps
     - 0
     - +14.73 ps
     - 0
     - 0
     - 12,631 um2
     - M8 straps of the macro grid 0.6 um wide, no M6 shape over 0.64 um tall
   * - ``hold_margin_48``
     - RTL 9f704be, 48 entries
     - GDS
     - +55.11 ps
     - 0
     - +8.44 ps
     - 0
     - 0
     - 12,407 um2
     - hold margin 15 ps, 6,952 hold buffers, sign-off hold at FF +2.4 ps
   * - ``freeze_48``
     - RTL a089eb5, 48 entries
     - GDS
     - +55.40 ps
     - 0
     - +10.67 ps
     - 0
     - 0
     - 12,501 um2
     - head address registers, placed WNS +67.18 ps, the frozen RTL, SIGNOFF PASS
   * - ``hold_cause_48``
     - RTL a089eb5, flow 2a0593e
     - GDS
     - +40.26 ps
     - 0
     - +3.10 ps
     - 0
     - 0
     - 12,023 um2
     - hold repaired with the fast corner alone and on extracted routes, macros clocked ahead, 3,674 hold buffers, sign-off setup +47.3 ps and hold +3.5 ps
   * - ``eco_merge`` (first)
     - ECO netlist of 686bd5b on ``freeze_48``
     - GDS
     - +20.08 ps
     - 0
     - +12.13 ps
     - 0
     - 0
     - 12,692 um2
     - functional ECO, 0 cells moved, 2,413 added, signal nets routed again
   * - ``make_signoff_clean``
     - commit ce48775, from a clean checkout
     - GDS
     - +40.26 ps
     - 0
     - +3.10 ps
     - 0
     - 0
     - 12,023 um2
     - the layout of ``hold_cause_48`` to the byte, SIGNOFF FAIL on the ``rst_n`` port buffer and the record
   * - ``signoff_fourth``
     - RTL a089eb5, flow 2bfe2bd
     - GDS
     - +59.24 ps
     - 0
     - +3.33 ps
     - 0
     - 0
     - 12,007 um2
     - input nets held after placement, 3,735 hold buffers, the final base layout
   * - ``eco_merge`` (final)
     - ECO netlist of 080ce0e on ``signoff_fourth``
     - GDS
     - +8.09 ps
     - 0
     - +2.58 ps
     - 0
     - 0
     - 12,199 um2
     - functional ECO, 0 cells moved, 2,398 added, 302 removed, signal nets routed again, the final ECO layout
   * - ``make_signoff_both``
     - commits 3fe2aca, c68dbbe and 7409569 (the last on a replacement machine), from clean checkouts
     - GDS, both revisions
     - +59.24 ps, +8.09 ps
     - 0
     - +3.33 ps, +2.58 ps
     - 0
     - 0
     - 12,007 um2, 12,199 um2
     - the layouts of ``signoff_fourth`` and ``eco_merge`` to the byte, SIGNOFF PASS on both, make exit 0 at c68dbbe
   * - ``hold_margin_top``
     - commit 7409569 with hold repair margins of 6 ps, not committed
     - GDS, both revisions
     - +50.20 ps
     - 0
     - +3.29 ps
     - not read
     - 0
     - 12,031 um2
     - sign-off hold +2.2 ps and setup +55.9 ps on the base, both worse than the release; not adopted
   * - ``hold_pins``
     - commit c7ac68d
     - GDS, both revisions
     - +59.24 ps
     - 0
     - +7.14 ps
     - not read
     - 0
     - 12,023 um2
     - a delay cell before each endpoint under 8 ps of hold at FF (213 in the base, 17 more in the ECO); sign-off hold +6.7 and +6.6 ps, setup +65.6 and +19.4 ps, SIGNOFF PASS on both; adopted
   * - ``eco_contained``
     - commit bdfde40, ECO revision
     - GDS, ECO
     - +8.62 ps
     - 0
     - +8.03 ps
     - not read
     - 0
     - 12,209 um2
     - the contained ECO route: 9,817 nets routed again (38,194 at release 1.1), 5 existing cells moved; adopted

   * - ``shift_case``
     - flow of commit 7698c54, both revisions
     - GDS, both revisions
     - +77.79 ps, +41.27 ps
     - 0
     - +8.03 ps, +8.03 ps
     - not read
     - 0
     - 11,808 um2, 11,986 um2
     - ``shift`` timed with ``scan_en`` held on the SE pins, a port buffer on ``scan_en``; base SIGNOFF PASS (setup +78.5 ps, hold +8.0 ps in both modes), ECO SIGNOFF OPEN on 34,804 nets rerouted (its route fell back to routing every signal net), setup +43.0 ps, hold +7.6 ps

   * - ``eco_route_continue``
     - flow of commit 45a1386, ECO on the base of ``shift_case``
     - GDS, ECO
     - +23.65 ps
     - 0
     - +8.09 ps
     - not read
     - 0
     - 11,986 um2
     - the ECO's route frees the changed nets that kept their wires and continues a route that leaves violations before taking nets up; it closes without the full reroute, 10,223 nets rerouted (34,807 before), SIGNOFF OPEN on 10,220 against 10,000, setup +24.0 ps, hold +8.1 ps; base SIGNOFF PASS unchanged

   * - ``eco_route_first``
     - flow of commit e56ceb1, ECO on the base of ``shift_case``
     - GDS, ECO
     - +23.98 ps
     - 0
     - +8.04 ps
     - not read
     - 0
     - 11,986 um2
     - every route call of the ECO routes the base's nets first and moves them last; the route closes in its first continued call, 9,331 nets rerouted at the stage (10,223 before), SIGNOFF PASS with 9,328 against 10,000, setup +24.3 ps, hold +8.0 ps; base SIGNOFF PASS unchanged

Records
-------

- ``first_pass_64.rst``: the first netlist, which missed setup on the snoop
  address read.
- ``outline_48.rst``: the 48-entry netlist on its own outline, and the sign-off
  faults that it showed.
- ``signoff_fixes_48.rst``: the same netlist with those faults mended, and the
  slew fault of hold buffers that it showed.
- ``route_repair_48.rst``: the routing stage with a design repair after its hold
  repair.
- ``m6_width_48.rst``: the M6 width markers of the first whole sign-off run,
  traced to the stacked vias of the macro power grid, and the narrower M8 straps
  that remove them.
- ``hold_margin_48.rst``: the true cause of the shorter input paths in sign-off,
  and the lower hold margin that it allows.
- ``freeze_48.rst``: the frozen RTL, with the head address registers that close
  placement, its cells by unit, the congestion map of the macro channels and the
  layout of the hand-off views.
- ``hold_cause_48.rst``: the hold buffers traced to their classes, and the
  fast-corner sessions, extraction-based estimates, earlier macro clock and last
  repair on extracted routes that treat them.
- ``signoff_first.rst``, ``signoff_second.rst`` and ``signoff_third.rst``: the
  whole sign-off runs on ``route_repair_48``, ``hold_margin_48`` and
  ``freeze_48``.
- ``views.rst``: the hand-off views of ``freeze_48``, the clock arrival that
  their SDC carries, and their checks.
- ``eco_synth.rst``: the size of the ECO in synthesis against the base.
- ``eco_bench.rst``: the ECO testbench patch and its runs.
- ``eco_merge.rst``: the functional ECO on the routed base, the runs of it that
  did not route, and its figures against the base.
- ``ci_time.rst``: where CI spent its time, and the parts that now run side by
  side.
- ``make_signoff_clean.rst``: ``make signoff`` as one command from a clean
  checkout, and the two sign-off failures it found.
- ``drc_windows.rst``: seeded draws of the DRC windows on both layouts and their
  markers, with the windows drawn so far.
- ``signoff_fourth.rst`` and ``signoff_eco.rst``: the whole sign-off runs on the
  final base and ECO layouts.
- ``make_signoff_both.rst``: ``make signoff`` of both revisions as one command
  from clean checkouts.
- ``release_1_0.rst``: ``signoff run --release`` on both revisions at c68dbbe,
  and again on a replacement machine.
- ``hold_margin_top.rst``: hold repair margins of 6 ps, tried for the switch
  top's flat timing and not adopted.
- ``release_1_1.rst``: ``signoff run --release`` on both revisions of release
  1.1, and seeded DRC draws on both of its layouts.
- ``hold_pins.rst``: a delay cell before each endpoint still under 8 ps of hold
  at FF, for the switch top's flat timing, in both revisions; adopted.
- ``eco_patch_size.rst``: why the ECO's netlist update is about three times the
  change, and the ECO synthesis that keeps the base's choices of operators.
- ``eco_route_cause.rst``: why the incremental route of the ECO's touched nets
  does not close in the tracker band.
- ``eco_contained.rst``: the attempts at routing only what the ECO reaches, and
  the contained route stage that came of them; adopted.
- ``release_1_2.rst``: ``make signoff`` from a clean checkout and ``signoff run
  --release`` on both revisions of release 1.2.
- ``hold_count_1_2.rst``: the hold repair and delay cells of the release 1.2
  base by class, stage and location, and sign-off's power of that layout by
  group of cells.

The congestion map of the macro channels after placement of
``signoff_fixes_48`` is ``img/congestion_48.png``, with red for the most used
gcells. The channels between the macro columns are among the least used, and the
tracker band west of the array is the most used region.

.. image:: img/congestion_48.png
   :width: 400

- ``hold_recovery_1_3.rst``: the hold repair cells at their causes (scan order
  after the tree, constraints read after parasitics, macro clock lead window,
  margins on parasitics extracted as sign-off extracts them), both revisions
  before and after, the ECO route's attempts on ``nets_rerouted``, the checks
  of both revisions with seeded DRC draws, and what stays open towards release
  1.3.
- ``shift_case.rst``: ``shift`` timed with ``scan_en`` held on the scan
  flip-flops' and clock gates' SE pins instead of the port, the endpoints that
  each mode times before and after, the port buffer that ``scan_en`` then needs,
  and the ECO route on the new base.
- ``eco_route_continue.rst``: why the ECO's route fell back to routing every
  net on the base with the ``scan_en`` buffer, the route stage that closes
  without it, the attempts, and the base nets that the route still moves.
- ``eco_route_first.rst``: the route order that has the ECO's router move the
  change's own nets before the base's, the nets rerouted before and after, and
  both revisions' sign-off on it.
- ``reset_bench.rst``: the second bench of core resets between rounds of
  writes, the fault in the ingress buffer that only it catches, and the
  sign-off runs of both revisions with it.
