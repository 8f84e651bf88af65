Hold repair cells at their causes, towards release 1.3
======================================================

This record follows record ``hold_count_1_2``, which counted the hold repair
cells of the release 1.2 base by class, stage and location and split its power.
It names the causes found, the fixes taken into the flow, the layouts that came
of them for both revisions and what is still open. The base meets every target
of this work: 800 hold repair cells, both goals, hold at FF +8.0 ps in both
modes at sign-off. The ECO misses its ``nets_rerouted`` goal by 68 nets (below),
so its sign-off is OPEN and release 1.3 is not made.

The layouts are those of the flow at commit 77f1925, built from an empty build
folder on 8 threads. Sign-off's figures are those of the two ``--record`` runs
of ``runs/signoff.csv`` at the commit that renews this record:

.. code-block:: text

   signoff run signoff/sbe.toml --record -j 6
   signoff run signoff/sbe_eco.toml --record -j 6

The base gave ``SIGNOFF PASS sbe: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record``, and the ECO ``SIGNOFF OPEN sbe_eco (not
signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels,
faults, record``, with
``goals nets_rerouted`` at 10,067 against at most 10,000, the row listed in
``signoff/pending``.

.. image:: img/hold_recovery_1_3.png
   :width: 600

The base layout, drawn by ``scripts/picture.tcl`` from its final DEF (flow at
commit 77f1925), scaled to 1200 pixels.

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
* **Parasitics unlike sign-off's.** The layout tool's own extraction read 8%
  more capacitance than sign-off's on the same layout, so the top-margin stage
  stopped at +8 ps on its own figures where sign-off read +4.7 ps. Every stage
  that judges a margin on routed wires now reads OpenROAD's extraction, made
  as sign-off makes it (43cf026; *Tools*, section Extraction).
* **Delay cells.** The hold sessions may use ``HB1xp67`` to ``HB4xp67``, since
  an input path needs 30 to 40 ps at FF, which one delay cell gives where three
  buffers did.

Cells that remain
-----------------

``make hold-count`` on the new base (final DEF ``ed76faea...``):

.. code-block:: text

   class                         hold repair            delay cells
                           cells    area_um2      cells    area_um2
   input port                689      57.037        241      17.569
   macro write pin             0       0.000          1       0.073
   scan-in hop                19       1.108        117       8.529
   functional path            92       6.051        242      17.642
   total                     800      64.196        601      43.813

   hold repair cells of the input port class by port:
     fab_wr_data                         559
     fab_wr_be                            47
     rdp_start_addr                       46
     scan_in                              18
     fab_wr_addr                          11
     rdp_done_id                           4
     rdp_start_id                          4

By stage: ``4_1_tree`` 1, ``4_cts`` 531, ``5_1_global`` 18, ``5_2_hold`` 212,
``5_4_fix`` 38. By location: tracker band 694, macro array 64, elsewhere 42.
The ECO holds 809 (689, 0, 28, 92) and 620 delay cells; 9 and 19 of them are
its own.

* **Input ports (689).** The port budgets refer to the mean clock arrival, while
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
     - 800
     - 3,765
     - 809
   * - input port, macro write pin, scan-in hop, functional
     - 1,230, 366, 1,597, 542
     - 689, 0, 19, 92
     - not split here
     - 689, 0, 28, 92
   * - delay cells for the top's margin
     - 213
     - 601
     - 245
     - 620
   * - placed cells, fill, decap and taps aside
     - 65,117
     - 62,702
     - 67,127
     - 64,691
   * - cell area (sign-off)
     - 9,558.8 um2
     - 9,343.9 um2
     - not read
     - 9,525.9 um2
   * - power (sign-off)
     - 97.87 mW
     - 97.44 mW
     - 98.35 mW
     - 97.89 mW
   * - macros (table), clock tree, registers
     - 55.59, 5.15, 10.41 mW
     - 55.59, 5.16, 10.50 mW
     - 55.59, 5.22, 10.43 mW
     - 55.59, 5.23, 10.52 mW
   * - hold repair cells, delay cells, other logic
     - 0.969, 0.006, 5.742 mW
     - 0.115, 0.112, 5.965 mW
     - 0.975, other 6.127 mW
     - 0.115, 0.115, 6.324 mW
   * - signal wire (DEF)
     - 647.1 mm
     - 675.0 mm
     - 683.0 mm
     - 709.6 mm
   * - scan nets' wire
     - 117.7 mm
     - 117.8 mm
     - not read
     - 119.0 mm
   * - tracker band gcells at 90% or more
     - 9,008
     - 9,751
     - 11,275
     - 12,138
   * - setup at SS, ``func``
     - +65.6 ps
     - +78.5 ps
     - +19.6 ps
     - +28.6 ps
   * - hold at FF, ``func`` and ``shift``
     - +6.7 ps
     - +8.0 ps
     - +7.2 ps
     - +7.9 ps
   * - setup at SS, ``shift``
     - +7.649 ns
     - +7.647 ns
     - +7.649 ns
     - +7.647 ns
   * - clock skew at SS and FF (``make clock-check``)
     - not read here
     - 68.6, 52.6 ps
     - not read here
     - 69.1, 52.6 ps
   * - ECO nets rerouted, cells added, cells moved
     -
     -
     - 9,817, 2,160, 5
     - **10,068**, 2,142, 0

The 1.2 ECO's split of power was read from its release run; its hold and delay
cells were not split by class. Power gains 0.43 mW on the base, most of it the
hold repair cells (0.97 to 0.11 mW); cell area gains 215 um2. Both goals of
``signoff/sbe.toml`` pass. Sign-off's IR drop on the base is 1.12% on VDD and
1.26% on VSS, port skew 17.5 ps at SS; the ECO's 1.12% and 1.27%, 16.1 ps.
The clock check's insertion is 228.4 ps at SS and 157.4 ps at FF on the base,
233.4 and 160.9 ps on the ECO.

Limiting paths
--------------

* Base setup at SS: ``fab_wr_valid`` to ``u_ingress.ready_q``, +78.5 ps.
* Base hold at FF (both modes): ``g_snoop[1].u_snoop.credit_q`` to
  ``u_tracker.g_write[12].addr_q[17]``, +8.0 ps.
* ECO setup at SS: ``u_ingress.head_addr_q[27]`` to
  ``u_tracker.g_read[4].hold_index_q[3]``, +28.6 ps.
* ECO hold at FF (both modes): ``fab_wr_data[198]`` to
  ``u_ingress.g_slot[1].data_q[198]``, +7.9 ps.

Closed: hold against the top's margin
-------------------------------------

At commit bb6f296 the route stage added delay cells until the flow's own timer
read at least +8 ps at FF, and sign-off then read +4.67 ps on the base
(``u_ingress.g_slot[1].data_q[396]`` to ``u_linebuf.g_stage[6].data_q[12]``).
The layout tool's timer with sign-off's FF parasitics gave +4.69 ps, so the
parasitics differed, not the timers. Sign-off extracts with OpenROAD, in a
session of its own, from the final DEF with the platform's via resistances;
the layout tool extracts with an engine of its own. On the same layout,
OpenROAD's extraction made as sign-off makes it gives sign-off's SPEF to the
byte in its totals (134.81 pF, 29.61 Mohm), and the layout tool's read 146.11 pF
and 29.07 Mohm (``tools/logs/extraction_compare.txt``).

Since commit 43cf026 the stages that judge a margin on routed wires read
OpenROAD's extraction (``extract_open`` in ``flow/settings.tcl``). The
top-margin stage then finds 597 endpoints under 8 ps where its own extraction
found fewer, adds 601 delay cells in two rounds (497 before) and ends at
+8.03 ps; sign-off reads +7.97 ps in both modes on the base and +7.93 ps on
the ECO. The final report now reads setup +77.8 ps against sign-off's
+78.5 ps, where it read 66.4 against 79.2, since it also reads the constraints
after the parasitics.

The views are timed without input drivers, as the integration notes ask. In
that form the base reads +7.97 ps at FF, and the ECO +5.54 ps, on
``fab_wr_data[198]`` into FIFO slot 1: an input with an ideal edge reaches
the slot sooner than behind sign-off's driving cell. The top drives that port
with its own cell, and the integration notes leave port paths to the top's
side; the figure is listed here as a weakness of the ECO's views.

Open: the ECO's nets rerouted
-----------------------------

The ECO reroutes 10,068 nets: 2,057 new, 2,419 with changed pins, 5,524 whose
wires changed and 68 removed (sign-off counts 10,067). Its route changed 6,488
base nets, and 1,057 got their base wires back in the revert pass. Attempts:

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
   * - the base of commit 43cf026 (601 delay cells), flow unchanged
     - 10,271
     - 104 more delay cells in the tracker band; 1,582 gcells over capacity
   * - overflow measured against every free track (in the flow since 77f1925)
     - 10,068
     - the layer adjustment of the base's route counted the base's own wires
       as the change's overflow: 765 gcells against 1,582, 2,945 nets taken up
       against 4,727
   * - nets whose base wire meets a new wire routed again round every other
       wire, held
     - not counted
     - 685 base wires given back against 493, but 59 violations left after
       946 s: the held route of 4,387 nets does not close in the band
   * - the same with the changed nets' own wires free, with and without the
       nets beside new cells
     - not counted
     - 46,784 and 29,536 violations after the held route of 3,658 nets;
       stopped after the first round

The changes to the revert pass were not taken into the flow. The goal stays
open in ``signoff/pending`` with the figure of the layout in the flow. Holding
wires as special nets lets the router end with spacing faults against them
(end-of-line keep-out and spacing, 1,159 after the main route), which only an
unheld route of the nets at them mends; a contained route that closes needs
either more free tracks in the tracker band, where the base carries 601 delay
cells, or a patch that adds fewer nets.

Checks of both revisions
------------------------

On the layouts of the flow at commit 77f1925:

* Views: ``make views-base`` and ``make views-eco`` pass all 13 items each.
  The check now reads the layout's setup at SS in a session of its own without
  input drivers, as it read hold and as the views are timed; it had compared
  the views' setup with the final report, which times both corners with the
  drivers (81.8 against 77.8 ps). It also no longer asks parasitics of an input
  port that drives nothing (``ahb_htrans[0]``), which OpenROAD's extraction
  leaves out.
* LEF pins (``scripts/lef_pins.py``): the LEF views of both revisions against
  release 1.2's base, rebuilt from commit 3a99461: 1,954 pins, 0 differences.
* ``make eco-checks``: pass (scan shift, X check, supply wires below M8
  unchanged, clock check 233.4/160.9 ps insertion and 69.1/52.6 ps skew).
  ``make eco-base-paths``: 20 of the base's 20 worst paths found in the ECO,
  -26.8 to +0.9 ps, mean -4.4 ps. ``make eco-equivalence``: EQUIVALENT.
* ``signoff run signoff/sbe.toml --release -j 6``: ``SIGNOFF PASS sbe: 29
  passed; not applicable: frozen, antenna, rebuilt, levels, faults``. The ECO's
  release run was not made: its open goal fails it by definition.
* Seeded DRC, two draws a layout (``signoff run signoff/sbe.toml --only drc
  --seed N --out build/signoff-drc-seedN``, ``-j 2`` on the base and ``-j 3``
  on the ECO); each passed with no judged marker. Windows as column,row of the
  19 x 13 grid, from ``scripts/drc_windows.py``:

  .. code-block:: text

     base seed 12, 42,755 stock markers in 16 rules:
       1,8 1,9 1,10 1,11 2,0 2,6 2,7 2,8 2,9 2,10 2,12 3,3 3,4 3,5 3,6 3,7 3,8
       3,11 4,0 4,2 4,3 4,7 4,9 4,10 4,12 5,3 5,5 5,7 5,8 6,4 6,8 6,9 6,12 7,2
       7,3 7,5 7,12 8,0 8,3 8,6 8,12 9,3 9,6 9,10 9,11 10,0 10,2 11,2 12,2 16,12
     base seed 13, 43,512 stock markers in 15 rules:
       0,8 1,3 1,4 1,6 1,12 2,5 2,8 3,6 3,7 3,12 4,6 4,7 4,8 4,11 5,2 5,4 5,6
       5,9 5,11 5,12 6,2 6,4 6,6 7,4 7,5 7,6 7,8 7,9 8,1 8,3 8,6 8,10 9,0 9,2
       9,4 9,5 9,7 9,10 9,11 10,0 10,11 11,3 11,8 11,10 13,1 13,2 13,3 14,10
       14,11 17,3
     ECO seed 12, 48,225 stock markers in 16 rules: the windows of base seed 12
     ECO seed 13, 47,521 stock markers in 15 rules: the windows of base seed 13,
       with 1,9 in place of 13,3

Clean checkout
--------------

``make signoff`` ran from a fresh clone of commit af8a31a with an empty build
folder, alone on the machine, as one command. It rebuilt both revisions to the
same bytes as the layouts above:

.. code-block:: text

   ed76faead70331e8b436747a17ac013a0572635431297a2f7bc19d1a4dc7e7b4  build/sbe/6_final.def
   8399d03dffb35157cd2b86251be8d4d146475552432fe0fbb67f305cd1b23ba0  build/sbe/6_final.gds
   7bd8665196c1533da319b5451ac2c30d8cc54870a177657bf12c9e8f862cbb85  build/sbe/6_final.v
   2bee2e67c4fd455687f0b55e49ef4fc11b7689f4f4232163e3b80c1325ee5bf9  build/sbe_eco/6_final.def
   822ded991ec9934fabf16d255df81a91b0b38659035eac650e9bb087d3b47528  build/sbe_eco/6_final.gds
   d11100537ee555790b5b3f5a5f5d28ab8b2aa18103481c7214d5ef4244c9f141  build/sbe_eco/6_final.v

The base's part gave ``SIGNOFF PASS sbe: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults`` with its own checks passing (floorplan, clock, SLVT share, scan shift through
all 16 chains, X check, views 13 of 13, and the script tests, each seen to fail
on its broken inputs). The ECO's part gave ``SIGNOFF OPEN sbe_eco (not signed
off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels,
faults``, with ``make eco-checks`` passing. The command ended with ``signoff:
base exit 0, ECO exit 0, 2624 s`` after 51.4 minutes in all. It is not a SIGNOFF PASS on both revisions, since
the ECO's goal is open.
