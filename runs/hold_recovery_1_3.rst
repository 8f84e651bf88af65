Hold repair cells at their causes, towards release 1.3
======================================================

This record follows record ``hold_count_1_2``, which counted the hold repair
cells of the release 1.2 base by class, stage and location and split its power.
It names the causes found, the fixes taken into the flow, the layouts that came
of them for both revisions and what is still open. Release 1.3 is not made: the
base's hold at FF misses the +6 ps that the integration notes ask, and the ECO
misses its ``nets_rerouted`` goal (both below).

The layouts are those of the flow at commit bb6f296, built from an empty build
folder on 8 threads. Sign-off's figures are those of the two ``--record`` runs
of ``runs/signoff.csv`` at the commit that adds this record:

.. code-block:: text

   signoff run signoff/sbe.toml --record -j 6
   signoff run signoff/sbe_eco.toml --record -j 6

The base gave ``SIGNOFF PASS sbe: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record``, and the ECO ``SIGNOFF OPEN sbe_eco (not
signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels,
faults, record``, with ``goals nets_rerouted fail 10124 (at most 10000)``, the
row listed in ``signoff/pending``.

.. image:: img/hold_recovery_1_3.png
   :width: 600

The base layout, drawn by ``scripts/picture.tcl`` from its final DEF.

Causes and fixes
----------------

Each fix is in the flow at commit bb6f296 or before it, in the commits named.

* **Padding of endpoints that met the margin.** The router's hold repair, given
  a margin, also delayed endpoints that already met it. On one trial layout,
  the repair on global routes inserted 845 cells for 15 endpoints that missed.
  Every hold repair now takes only the endpoints that miss the margin (0fe35cc).
* **Constraints read before parasitics.** The setup repairs of the clock tree
  and routing stages, and the hold repairs, read the constraints before any
  wire existed, so the port budgets referred to a register of the tree without
  wires. One such setup repair also inserted 411 hold cells on input paths.
  Every session that repairs now reads the constraints again after the
  estimates or the extracted parasitics it times with (87891f4).
* **Scan order before the tree.** The chains were stitched in strips at
  placement, so a hop often joined leaves that the clock reaches at different
  times. After the tree, each chain is now ordered along the clock leaves, as
  the specification's scan section states (87891f4, ce3b044, 1755b51): hops
  between leaves fell from 5,471 to 1,284 (627 of them to a later leaf, the
  latest 3.6 ps later), and the scan hop length rose from 21.1 mm to 27.8 mm
  (``build/sbe/reports/scan_order.rpt``).
* **Macro clock feed level.** The macros' clock buffers, fed three levels
  above the leaves, led their staging registers by only about 12 ps on three
  macros, which took 364 cells at the write pins. Each macro's buffer now moves
  up until the macro leads its staging registers by 20 ps at FF, never past
  34 ps and four levels (50f6c09): leads 18.9 to 30.4 ps, no macro write pin
  cell. A 30 ps lead over five levels raised skew at SS to 82.6 ps on the own
  clock check, and was dropped.
* **Repair on extracted routes undone.** That repair always stopped on the
  partial placement blockages and was undone, so it added nothing. It now
  runs with them lifted and adds 25 cells.
* **Delay cells.** The hold sessions may use ``HB1xp67`` to ``HB4xp67``, since
  an input path needs 30 to 40 ps at FF, which one delay cell gives where three
  buffers did.

Cells that remain
-----------------

``make hold-count`` on the new base (final DEF ``d90e6efe...``):

.. code-block:: text

   class                         hold repair            delay cells
                           cells    area_um2      cells    area_um2
   input port                676      56.279        192      13.997
   macro write pin             0       0.000          0       0.000
   scan-in hop                19       1.108        103       7.509
   functional path            92       6.051        202      14.726
   total                     787      63.438        497      36.231

   hold repair cells of the input port class by port:
     fab_wr_data                         554
     rdp_start_addr                       46
     fab_wr_be                            39
     scan_in                              18
     fab_wr_addr                          11
     rdp_done_id                           4
     rdp_start_id                          4

By stage: ``4_1_tree`` 1, ``4_cts`` 531, ``5_1_global`` 18, ``5_2_hold`` 212,
``5_4_fix`` 25. By location: tracker band 681, macro array 64, elsewhere 42.

* **Input ports (676).** The port budgets refer to the mean clock arrival, while
  hold is checked against the late capture clock of the fast corner. The write
  data and byte enables of the fabric land in the ingress FIFO slots, whose
  leaves lie late in the tree (median capture about 160 ps at FF against a
  reference of about 126 ps), and the 8 ps hold uncertainty and the flop's hold
  come on top, so each such path needs 12 to 54 ps. The read-start address and
  the ids behave alike. The ``scan_in`` ports keep the functional budgets in
  shift mode.
* **Functional paths (92).** Most are FIFO slot to line-buffer staging
  register paths through one ``OAI22x1``: the staging registers' leaves lie
  about 9 ps later than the slots' at FF. They remain.
* **Scan-in hops (19).** Hops whose leaves could not be kept together.

Before and after
----------------

Release 1.2's figures are those of records ``hold_count_1_2`` and
``release_1_2``. Power is sign-off's at TT on the workload run; the groups are
those of ``make power-groups``. Wire length is the routed signal wire of the
final DEF (``make layout-figures``), and the band figure counts the tracker
band's gcells at 90% use or more in a fresh global route.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base 1.2
     - Base now
     - ECO 1.2
     - ECO now
   * - hold repair cells
     - 3,735
     - 787
     - 3,765
     - 798
   * - input port, macro write pin, scan-in hop, functional
     - 1,230, 366, 1,597, 542
     - 676, 0, 19, 92
     - not split here
     - 676, 0, 30, 92
   * - delay cells for the top's margin
     - 213
     - 497
     - 245
     - 516
   * - placed cells, fill, decap and taps aside
     - 65,117
     - 62,585
     - 67,127
     - 64,573
   * - cell area (sign-off)
     - 9,558.8 um2
     - 9,335.6 um2
     - not read
     - 9,518.8 um2
   * - power (sign-off)
     - 97.87 mW
     - 97.42 mW
     - 98.35 mW
     - 97.92 mW
   * - macros (table), clock tree, registers
     - 55.59, 5.15, 10.41 mW
     - 55.59, 5.16, 10.50 mW
     - 55.59, 5.22, 10.43 mW
     - 55.59, 5.24, 10.52 mW
   * - hold repair cells, delay cells, other logic
     - 0.969, 0.006, 5.742 mW
     - 0.114, 0.091, 5.965 mW
     - 0.975, other 6.127 mW
     - 0.114, 0.092, 6.358 mW
   * - signal wire (DEF)
     - 647.1 mm
     - 675.0 mm
     - 683.0 mm
     - 709.9 mm
   * - scan nets' wire
     - 117.7 mm
     - 117.9 mm
     - not read
     - 118.8 mm
   * - tracker band gcells at 90% or more
     - 9,008
     - 9,749
     - 11,275
     - 11,996
   * - setup at SS, ``func``
     - +65.6 ps
     - +79.2 ps
     - +19.6 ps
     - +34.8 ps
   * - hold at FF, ``func`` and ``shift``
     - +6.7 ps
     - **+4.7 ps**
     - +7.2 ps
     - **+5.3 ps**
   * - setup at SS, ``shift``
     - +7.649 ns
     - +7.647 ns
     - +7.649 ns
     - +7.647 ns
   * - ECO nets rerouted, cells added, cells moved
     -
     -
     - 9,817, 2,160, 5
     - **10,124**, 2,141, 0

The 1.2 ECO's split of power was read from its release run; its hold and delay
cells were not split by class. Power gains 0.45 mW on the base, most of it the
hold repair cells (0.97 to 0.11 mW); cell area gains 223 um2. Both goals of
``signoff/sbe.toml`` pass. Sign-off's IR drop on the base is 1.12% on VDD and
1.26% on VSS, port skew 17.5 ps at SS.

Limiting paths
--------------

* Base setup at SS: ``fab_wr_valid`` to ``u_ingress.ready_q``, +79.2 ps.
* Base hold at FF (both modes): ``u_ingress.g_slot[1].data_q[396]`` to
  ``u_linebuf.g_stage[6].data_q[12]`` through ``_077899_`` (``OAI22x1``),
  +4.7 ps. Launch clock 131.4 ps, capture clock 162.3 ps.
* ECO setup at SS: ``u_ingress.head_addr_q[0]`` to
  ``u_tracker.g_read[15].hold_index_q[3]``, +34.8 ps.
* ECO hold at FF: ``u_ingress.g_slot[0].data_q[322]`` to
  ``u_linebuf.g_stage[5].data_q[2]``, +5.3 ps.

Open: hold against the top's margin
-----------------------------------

The route stage adds delay cells until the flow's own timer reads at least
+8 ps at FF, and it read +8.07 ps on the base. Sign-off reads +4.67 ps on the
path above. The same layout, timed in one session of the layout tool with each
parasitics file in turn, gives the capture clock 4.5 ps later with sign-off's
FF parasitics than with the flow's own extraction (required time 168.28 against
163.76 ps, data arrival 172.97 against 172.21 ps). Sign-off extracts from the
final DEF read into a new database, with the cut layers' resistances set (17.2
ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on V8 and V9), where
the flow extracts the routed database, whose cut layers have none. The flow's
extraction with those resistances and the same extraction corner, from the
database or from the DEF, gave the same +8.45 ps on the path, with the same
782,376 RC segments that sign-off's log reports. The layout tool's timer with
sign-off's FF parasitics gives +4.69 ps, sign-off's figure, so the timers agree
and the parasitics differ: sign-off's file holds the same 64,176 nets in
162 MB against 123 MB. Which part of it moves the clock was not settled. Until the flow's last hold stages extract as
sign-off does, or keep the difference as margin, the base misses the +6 ps of
the integration notes by 1.3 ps and the ECO by 0.7 ps, though both meet
sign-off's own bar of 0.

Open: the ECO's nets rerouted
-----------------------------

The ECO reroutes 10,124 nets: 2,056 new, 2,424 with changed pins, 5,576 whose
wires changed and 68 removed. Its route changed 6,200 base nets, and only 636
got their base wires back in the revert pass. Attempts:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Nets rerouted
     - Cause of the difference
   * - release 1.2 flow on release 1.2's base
     - 9,817
     - reference
   * - first trial base of this work
     - 9,910
     - a more crowded tracker band
   * - base with 108 ECO delay cells on FIFO slot inputs
     - 11,076
     - the ECO's tree change moved the port budgets' reference
   * - base with 3 ps more on input-port paths
     - 10,213
     - delay cells fell from 108 to 20
   * - ECO repair with the base's cells locked (the layout above)
     - 10,124
     - base cells moved 52 to 0
   * - revert pass that routes the new nets again round the base wires
     - 16,832
     - the route with 61,000 held nets stopped on a pin without access
       (DRT-0073), and its fallback moved every wire

The last attempt's change to the revert pass was not taken into the flow. The
goal stays open in ``signoff/pending``.

Not run
-------

The views of the ECO, the seeded DRC draws, ``make eco-checks``,
``make eco-base-paths``, ``signoff run --release`` on either revision and
``make signoff`` from a clean checkout were not run on these layouts, and
release 1.3 is not made. The base's views and the comparison of its LEF pins
with release 1.2's, and ``make eco-equivalence``, are reported in the README
where they finished.
