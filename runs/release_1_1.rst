Release 1.1
===========

Release 1.1 holds the layouts of commit c7ac68d, which differ from release 1.0
(record ``release_1_0``) only by a delay cell before each endpoint still under
8 ps of hold at FF: 213 in the base and 17 more in the ECO revision (record
``hold_pins``). ``make signoff`` built them from a clean checkout and exited 0
(record ``make_signoff_both``). ``signoff run --record`` on the placement, size,
routing, slack and power checks of each revision then renewed
``runs/signoff.csv`` (commit 6a4dc35), since the hold slack had moved.

``signoff run --release`` ran on both revisions in checkouts of 6a4dc35, which
differs from c7ac68d in ``runs/signoff.csv`` and the records alone, on the
layouts of that ``make signoff`` run. The ECO's checkout held a copy of the same build
folder. The two runs went side by side, each on 6 threads, beside one seeded DRC
draw on two threads:

.. code-block:: text

   signoff run signoff/sbe.toml --release -j 6 --out build/signoff-release-base
   signoff run signoff/sbe_eco.toml --release -j 6 --out build/signoff-release-eco

.. list-table::
   :header-rows: 1

   * - Revision
     - Verdict
     - Wall time
   * - base (``sbe``)
     - SIGNOFF PASS sbe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     - 59 min 42 s
   * - ECO (``sbe_eco``)
     - SIGNOFF PASS sbe_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
     - 55 min 33 s

Each report marks the run as a release and lists no check as not run. Its
inputs (29 files for the base, 30 for the ECO) have the same hashes as those of
the ``make signoff`` run, and every figure is the same but the RTL simulation's
time. The record check passed against the renewed ``runs/signoff.csv``. The
notes that say what a check left out or estimated are those of release 1.0,
with these counts:

.. code-block:: text

   drc:        43861 markers lie in 15 rules that stock blocks break too, and are not judged (base)
   drc:        47877 markers lie in 15 rules that stock blocks break too, and are not judged (ECO)
   frozen:     clock_tree: frozen.except allows 1 changes (ECO)
   goals:      cells_added = 2362, cells_removed = 302, cells_resized = 0 (ECO)
   mutants:    survivor 12 (all) and survivor 90 (control, 91 in the ECO), the two clock gate enables that the plan lists

``signoff/pending`` is empty.

DRC beyond the whole runs
-------------------------

Each whole run draws the same 50 windows of a layout; on these layouts they hold
28 of the base's 213 delay cells and 33 of the ECO's 230. Seeded draws then ran
on the new layouts, each with its own output folder (``signoff run
signoff/sbe.toml --only drc --seed N --out build/signoff-drc-seedN -j 2``, and
``signoff/sbe_eco.toml`` with ``build/signoff-eco-drc-seedN``), 36 to 42
minutes each, seed 5 of the base beside the release runs and the rest after
them. Every draw passed with no judged marker. A seed draws the same windows as
on the layouts of release 1.0 (record ``drc_windows``), so the stock markers
compare window for window:

.. list-table::
   :header-rows: 1

   * - Layout, draw
     - Stock markers, release 1.1
     - Same draw, release 1.0
   * - base, whole run
     - 43,861 in 15 rules
     - 43,861 in 15 rules
   * - base, seed 5
     - 41,826 in 13 rules
     - 41,826 in 13 rules
   * - base, seed 6
     - 43,206 in 15 rules
     - 43,206 in 15 rules
   * - base, seed 7
     - 45,624 in 15 rules
     - 45,624 in 15 rules
   * - ECO, whole run
     - 47,877 in 15 rules
     - 48,850 in 15 rules
   * - ECO, seed 5
     - 44,101 in 14 rules
     - 45,404 in 14 rules
   * - ECO, seed 6
     - 45,172 in 16 rules
     - 46,980 in 15 rules

On the base, every rule's count is the same as before, though the layout
differs in those windows: in seed 5 the window clips and the marker list differ
from those of release 1.0, and 56 of the delay cells lie in its windows. The ECO stage routes every signal net again, so its
counts move, most in V5.M6.AUX.2 and M4.S.5. Seed 6 of the ECO shows one marker
in a rule that the earlier draws did not: ``GATE.ACTIVE.S.4`` at (48.907,
43.632), where the new ECO gate ``eco_084544_`` (``AO21x1``, LVT) abuts the base
cell ``remap16171`` (``AO211x2``, SLVT). Sign-off counts that rule among those
that stock blocks break too and does not judge it; it was not mended.

Together the draws covered 125 windows of the base, holding 129 of its 213
delay cells, and 109 windows of the ECO layout, holding 138 of its 230. Window
places come from ``scripts/drc_windows.py``; the cell counts place each cell's
origin from the DEF on the same 19 by 13 grid.
