Size of the ECO's netlist update (eco_patch_size)
=================================================

The netlist update of the functional ECO (record ``eco_merge``) added 1,809
cells to the routed base and removed 302, while synthesis alone differs by 552
cells. The update was run again on its own with ``make eco-update-counts`` on
the routed base of release 1.1, first with the release's patched netlist and
then with a patched netlist synthesized with the base synthesis's choices of
operators. ``scripts/eco_cell_classes.py`` sorts each cell by unit (that of the
registers, macro pins and ports that its output reaches) and by reason. The
update's own summary lines are kept with the tool notes.

Cause
-----

The update keeps a base net only where it proves a net of the patched netlist
equal to it. Behind a changed register or macro input it copies the patched
netlist's gates back to the first nets that it can prove, and where the patched
netlist needs the complement of a base net it adds an inverter. The copy is
therefore as large as the patched netlist's structure is far from the base's
around the change, and that distance, not the new logic, made up most of the
update.

- The hold index of the 16 read entries now takes the merge target instead of
  the free index. Synthesis folds that select into the encoder of the read
  start's tail index, so no net of the patched netlist equals one of the base
  there. The update rebuilt the read start's compare against the 48 write
  entries and its encoder, a function that the ECO leaves as it was: about 350
  gates and 190 inverters before, 410 gates and 220 inverters after.
- The merge needs the address hit of each entry. The base folds the hits into
  the write hit and the chain decision, so the update rebuilt the per-entry
  compares from the base's partial compares, most of which it found only in
  the other polarity: 230 to 245 gates and 150 to 185 inverters.
- The register file's revision constant changed from 1 to 2. Synthesis rebuilt
  the AHB read path around it, and the update replaced 75 cells of ``u_regs``
  with 133.
- The 64 tie cells that held the ``u_be`` write mask high go because the mask
  becomes ``stage_be`` or not ``stage_merge``, which is new logic (64 OR2). The
  host compare of the 48 entries (184 gates, with about 55 inverters on the
  ``host_q`` flip-flops, which give only QN), the merge decision, the 48-way OR,
  the encoder of the merge target and the merge flag are the change itself.

Fix
---

The base synthesis now writes its choices of operators and register
polarities, and the ECO's synthesis reads them, so that the operators of
unchanged text are built as in the base. Writing the choices leaves the base
netlist byte for byte as before (sha256 ``2c55de5b...``, equal to the
release's). All 31 operators were built as the base's, and the read path of
the register file no longer changes. The compare and encoder copies in the
tracker stay, because the encoder and the selects around it are plain logic
that the choices do not shape, and synthesis still folds the changed select
into the encoder.

Three other synthesis settings were tried for the ECO alone, on top of the
choices. Keeping late logic uncollapsed and keeping rows of choices as written
gave the same netlist. No copies of gates for late signals gave 2,245 cells
added, and low effort gave 2,434, so neither was kept.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - synthesis cells (base 54,361)
     - 54,913
     - 55,397
   * - synthesis registers (base 10,202)
     - 10,203
     - 10,203
   * - register and macro inputs with another signal
     - 88
     - 76
   * - gates of the patched netlist taken in
     - 1,223
     - 1,100
   * - nets proved equal
     - 10,818
     - 10,952
   * - cells added
     - 1,809
     - 1,648
   * - cells removed
     - 302
     - 140
   * - pins of kept cells on other nets
     - 310
     - 278
   * - nets with other pins
     - 4,324
     - 3,883

The synthesis figure rises, as operators built to the base's times fit the
patched logic less well, but the update is what reaches the layout.

.. list-table:: Cells by unit
   :header-rows: 1

   * - Unit
     - Added before
     - Added after
     - Removed before
     - Removed after
   * - ``u_tracker``
     - 1,607
     - 1,570
     - 158
     - 60
   * - ``u_linebuf``
     - 69
     - 68
     - 68
     - 68
   * - ``u_regs``
     - 133
     - 10
     - 75
     - 11
   * - ``u_ingress``
     - 0
     - 0
     - 1
     - 1

.. list-table:: Added cells by reason
   :header-rows: 1

   * - Reason
     - Before
     - After
   * - gates of the patched netlist outside the address compares
     - 1,049
     - 902
   * - gates of the patched netlist that read only write-entry and head
       addresses
     - 164
     - 198
   * - inverters added by the update
     - 568
     - 538
   * - tie cells added by the update
     - 26
     - 9
   * - buffers added by the update
     - 1
     - 0
   * - flip-flops
     - 1
     - 1

.. list-table:: Cells by kind, ten or more in either run
   :header-rows: 1

   * - Kind
     - Added before
     - Added after
     - Removed before
     - Removed after
   * - INV
     - 568
     - 538
     - 35
     - 13
   * - AO32
     - 138
     - 161
     - 12
     - 4
   * - AO221
     - 133
     - 126
     - 12
     - 8
   * - OR2
     - 124
     - 94
     - 4
     - 0
   * - OR4
     - 117
     - 112
     - 8
     - 2
   * - OR5
     - 91
     - 82
     - 11
     - 3
   * - XOR2
     - 86
     - 86
     - 0
     - 0
   * - OR3
     - 75
     - 61
     - 4
     - 3
   * - AND4, AND5, AND3
     - 144
     - 159
     - 19
     - 5
   * - NOR2, NAND2, AND2
     - 90
     - 103
     - 7
     - 3
   * - AO21, AO33, OA21
     - 102
     - 77
     - 7
     - 5
   * - OA331, OA22, OA332, OAI22, OA222
     - 60
     - 3
     - 79
     - 20
   * - FA
     - 25
     - 0
     - 25
     - 0
   * - TIEHI, TIELO
     - 26
     - 9
     - 64
     - 64

The new patched netlist was proved equivalent to the patched RTL, with the
synthesis stages as hints and ``scan_en`` held at 0.

Not checked
-----------

The ECO stage (``make eco``) has not been run on the new netlist, so placement,
routing, timing, the moved-cell count and sign-off of the ECO revision stand as
in record ``eco_merge``. About 1,100 of the 1,648 added cells are still copies
of the tracker's unchanged read start and head compares and inverters for
polarity. Cutting them needs a patched netlist that keeps the base's encoder
and compare nets, which no synthesis setting tried here gave.
