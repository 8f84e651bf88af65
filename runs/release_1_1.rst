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
28 of the base's 213 delay cells and 33 of the ECO's 230. Seed 5, drawn on the
base beside the release runs (``signoff run signoff/sbe.toml --only drc --seed 5
--out build/signoff-drc-seed5 -j 2``, 42 min), took 50 other windows, with 56 of
the cells, and passed with no judged marker. Its stock markers came out at
41,826 in 13 rules, the same count in every rule as the same seed on the layout
of release 1.0, though the window clips and the marker list differ. Together
the two draws covered 85 windows and 69 of the 213 cells. Window places and
cell counts come from ``scripts/drc_windows.py`` and the DEF.
