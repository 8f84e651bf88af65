Hold margin for the switch top: a delay cell at each endpoint under 8 ps
=====================================================================

A switch top that times the block flat can read hold inside it 4 to 6 ps worse
than the block's own timing does. Release 1.0 left the block at +3.4 ps (base)
and +2.4 ps (ECO) at FF after the 8 ps hold uncertainty, and larger margins in
the flow's hold repairs did not raise the worst slack (record
``hold_margin_top``), because the worst endpoints are scan-in hops that only the
extracted routes show, and the repair on them asked for far more cells than the
routes could take.

Change
------

Commit 0c3fc0e adds a routing stage after the extracted hold repair,
``flow/route_pins.tcl``, with its procedures in ``flow/hold_pins.tcl``. It
loads both corners, reads the SPEF for each and the constraints after it, and
lists every endpoint pin whose hold slack at FF lies under 2 + 6 = 8 ps: the
2 ps that the flow's repairs keep for the difference between the flow's timer
and sign-off's, and the 6 ps of the top. Each such pin gets one ``BUFx2``
(LVT) before it with ``insert_buffer``, unless its setup slack at SS is under
50 ps; the cell adds about 12 ps at FF and 25 ps at SS. The new cells are
legalized with every other cell locked, the nets whose pins changed lose their
wires, and the global and detailed routes are made again for them alone. The
stage repeats this in up to three rounds, until no pin is left under the
target. The ECO stage ends with the same step, after its own route.

With both corners loaded and the constraints read after the parasitics, the AHB
input paths read within 0.2 ps of a session with the fast corner alone (4.30
against 4.15 ps on ``u_reg_bridge.held_wdata_q[2]``), so the stage sees input
paths as sign-off does.

Run
---

``make signoff`` at commit c7ac68d, in a fresh clone whose ``build/`` was a new,
empty folder (record ``make_signoff_both``). The stage before the new one wrote
a database equal to the byte to the release's routed database, so the change
starts from the release layout.

.. image:: img/hold_pins.png
   :width: 500

The picture shows the base's final layout with the 213 delay cells in red, each
drawn 0.6 um larger than it is. Most sit in the southwest of the tracker band,
on the scan-in pins of the read entries' address registers, where a chain hop's
capture clock arrives well after its launch clock. The group at the middle of the
south edge holds the AHB input paths into the register bridge and the AHB slave,
and the one at the east edge the scan-in pins of line buffer capture registers
and memory writer data registers east of the macro array. It was drawn by
``scripts/eco_picture.py`` from the final DEF with the cells' names from
``reports/route_pins.rpt``::

   python3 scripts/eco_picture.py --def build/sbe/6_final.def --cells CELLS \
     --lef LEFS --area 0 0 182.304 123.12 --grow 0.6 --out runs/img/hold_pins.png

The base's final layout, as the final stage draws it (``reports/6_final.png``,
scaled to 900 pixels):

.. image:: img/hold_pins_final.png
   :width: 500

Stage report of the base (``reports/route_pins.rpt``)::

   target 8 ps, setup guard 50 ps, cell BUFx2_ASAP7_75t_L
   before: worst hold 3.561 ps, worst setup 59.473 ps
   round 1 endpoints under 8 ps: 212, cells: 212
   round 1 nets routed again: 424
   round 2 endpoints under 8 ps: 1, cells: 1
   round 2 nets routed again: 2
   round 3 endpoints under 8 ps: 0, cells: 0
   after: cells added 213, endpoints under 8 ps 0, worst hold 8.001 ps, worst setup 59.473 ps

Of the 213 pins, 197 are scan-in pins (162 in the tracker, 20 in the line
buffer) and 16 are data pins: 10 of ``u_reg_bridge.held_wdata_q``, 4 of the
AHB slave and 2 of the line buffer's staging. The least setup slack at SS among
them was 615 ps, so the guard skipped none. Each round routed without a
violation and the antenna check found none.

ECO stage report (``reports/eco_pins.rpt``)::

   target 8 ps, setup guard 50 ps, cell BUFx2_ASAP7_75t_L
   before: worst hold 4.833 ps, worst setup 9.481 ps
   round 1 endpoints under 8 ps: 17, cells: 17
   round 1 nets routed again: 34
   round 2 endpoints under 8 ps: 0, cells: 0
   after: cells added 17, endpoints under 8 ps 0, worst hold 8.021 ps, worst setup 9.481 ps

The ECO revision inherits the base's 213 cells, and its own route of every
signal net left 17 endpoints under the target: 15 scan-in pins, one data pin of
the line buffer's staging and one write mask pin of a line buffer macro
(``u_linebuf.u_parity.u_ram/wmask_in[58]``). Its hold repair before routing
needed fewer cells than in release 1.0 (833 against 865), and the stage added
2,362 cells in all (2,398 before), removed 302, resized none and moved no
existing cell.

Results
-------

Both revisions were judged by the whole sign-off command within ``make
signoff``, which exited 0 after 1 h 27 min 41 s::

   base: SIGNOFF PASS sbe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   eco: SIGNOFF PASS sbe_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Sign-off's slack items (``report.json``)::

   base hold/func/FF  : 0.006735 ns, u_tracker.g_write[35].addr_q[24] to u_tracker.g_write[18].addr_q[23]/SI
   base setup/func/SS : 0.06563 ns, u_counters.count_q[6][0] to u_counters.count_q[6][31]/D
   eco  hold/func/FF  : 0.006562 ns, u_tracker.g_write[35].addr_q[24] to u_tracker.g_write[18].addr_q[23]/SI
   eco  setup/func/SS : 0.019366 ns, u_tracker.start_addr_q[31] to u_tracker.g_read[10].hold_index_q[3]/D

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, release 1.0
     - Base, this run
     - ECO, release 1.0
     - ECO, this run
   * - sign-off hold at FF, ``func`` and ``shift``
     - +3.4 ps
     - +6.7 ps
     - +2.4 ps
     - +6.6 ps
   * - sign-off setup at SS, ``func``
     - +65.6 ps
     - +65.6 ps
     - +19.2 ps
     - +19.4 ps
   * - setup at SS, ``shift``
     - +7.65 ns
     - +7.65 ns
     - +7.65 ns
     - +7.65 ns
   * - output hold and setup
     - +43.8 ps, +114.5 ps
     - +44.1 ps, +114.5 ps
     - +42.9 ps, +64.4 ps
     - +43.6 ps, +90.4 ps
   * - port skew on ``clk`` at FF
     - 10.2 ps
     - 10.2 ps
     - 10.5 ps
     - 10.8 ps
   * - placed cells
     - 64,894
     - 65,107
     - 66,990
     - 67,167
   * - cell area
     - 9,543.3 um2
     - 9,558.8 um2
     - 9,735.2 um2
     - 9,745.7 um2
   * - wire length
     - 682,207 um
     - 682,328 um
     - 714,215 um
     - 712,989 um
   * - power on the workload run at TT
     - 97.86 mW
     - 97.87 mW
     - 98.13 mW
     - 98.16 mW
   * - static IR drop, VDD and VSS
     - 1.12%, 1.48%
     - 1.12%, 1.48%
     - 1.12%, 1.49%
     - 1.12%, 1.48%
   * - ECO: cells moved, added, removed, resized, nets rerouted
     - not applicable
     - not applicable
     - 0, 2,398, 302, 0, 38,333
     - 0, 2,362, 302, 0, 38,194

The base's worst setup path did not change, and the ECO's is again a read start
in the tracker (``start_addr_q`` to a read entry). The clock tree was not
touched: the own clock check gives the base's insertion and skew as before
(219.9 and 154.0 ps, skew 64.6 and 53.1 ps). All own checks passed on both layouts (record
``make_signoff_both``).

Sign-off reads the worst hold path at +6.7 ps, where the flow's timer, in a
session with the fast corner alone, reads the same path at +8.9 ps. On the
release's worst path the two timers were 0.1 ps apart. The 2 ps that the flow
keeps for their difference is therefore just short on this path (2.2 ps), and
the block keeps 6.7 ps rather than 8 ps at sign-off. That still covers the 4 to
6 ps by which a top's flat timing may read the block's hold worse.

Outcome
-------

Adopted. The margin for the switch top rose from +3.4 and +2.4 ps to +6.7 and
+6.6 ps at a cost of 213 and 230 cells (0.3% of the placed cells and 15.5 um2 of
cell area in the base) and no setup slack. The hold repair margins themselves
stay at 2 ps (record ``hold_margin_top``).

