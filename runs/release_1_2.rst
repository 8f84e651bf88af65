Release 1.2
===========

Release 1.2 holds the base layout of release 1.1 and a new ECO layout. The
base's final DEF is that of release 1.1 to the byte (sha256 ``fb38fc79...``),
and its GDS differs from it only in the dates of its header and structure
records, which the GDS merge now writes as zero. The ECO revision is built with
the patched netlist that keeps the base's choices of operators (record
``eco_patch_size``) and the contained route (record ``eco_contained``).

GDS that rebuilds to the byte
-----------------------------

``scripts/gds_merge.py`` writes the GDS with zero dates and the fixed library
name ``LIB``. Two merges of the base's final DEF, at 22:59 and 23:02, gave the
same bytes (sha256 ``da04abdc...``). A record-by-record comparison with the GDS
of release 1.1 found the same 13,753,947 records of the same types and lengths,
of which only the dates of the library (1) and of the 192 structures differ. On
one flipped byte in an XY record the same comparison reported the difference and
failed. KLayout counted the same shapes on each of the 42 layers, via layers
included, in both files.

make signoff from a clean checkout
----------------------------------

``make signoff`` ran at commit bdfde40 in a fresh clone whose ``build/`` was a
link to a new, empty folder under ``/var/cache``, from 02:06 on. It rebuilt both
revisions, and every file came out equal to the byte to the working build's,
GDS included:

.. code-block:: text

   2c55de5bdb0cad9e92b444c1e71ec4f914f09b93b6b83788a049ef2e26d2e20b  sbe/synth/sbe.v
   fb38fc79f2759db48e149d249a0000aea25443c29067a24ec426ac04c38c7c6f  sbe/6_final.def
   da04abdcdfd0e2acd26eee8ecf3cc418f989c3200bcdf0bb770a37c05bc0cb91  sbe/6_final.gds
   8b5b1feb2cd67e107053f7c0a06d47168c4dfbfa7d442f6dd4575435d83e8e63  sbe_eco/synth/sbe.v
   7f2a740205078d9d4a4d086c3acc9d356cf5549f9c1df09bbabbc0b3351a3a5f  sbe_eco/6_final.def
   03b98cdf84f43929c2c0c98dfee14fddb13c9fe9ba6cbc1a82fc321518452646  sbe_eco/6_final.gds

The base's DEF and netlist are those of release 1.1. The base part gave::

   base: PASS  record       18 of 18 items passed, 0 s
   base: SIGNOFF PASS sbe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its own checks passed: clock insertion 219.9 and 154.0 ps with skew 64.6 and
53.1 ps at SS and FF, SLVT 2.5%, the floorplan check, the scan shift through all
16 chains, the four-state reset check, the base's views check (13 passed, 0
failed) and the script tests, each of which shows its check failing on a broken
input. ``make signoff`` ended after 1 h 37 min with::

   signoff: base exit 0, ECO exit 2, 5284 s

The ECO part's sign-off run was killed by the kernel at about 02:45, when the machine
ran out of memory with five sign-off runs on it (this one, the base's, the
ECO's record run and two release runs), and the ECO part failed for it::

   Out of memory: Killed process 3869 (python3) total-vm:10728360kB, anon-rss:6711428kB

``make signoff-eco``, the same part alone, then ran in the same checkout from
03:08 on, with fewer runs beside it. Every stage found its inputs unchanged::

   build/sbe_eco/6_1_eco_place.odb: inputs unchanged
   build/sbe_eco/6_2_eco_route.odb: inputs unchanged
   build/sbe_eco/6_final.odb: inputs unchanged

It exited 0 after 55 min 25 s::

   PASS  frozen       8 of 8 items passed, 482 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sbe_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ECO's own checks passed in the same part: clock insertion 226.9 and
159.3 ps with skew 70.4 and 57.5 ps at SS and FF, SLVT 3.8% (2,543 of 67,127
cells), the floorplan check with 46.0% of the sites in the ECO rows free, the
scan shift through all 16 chains of 10,201 scan cells, the four-state reset
check, and the supply wires and vias of M1 to M7 equal to the base's (79,687
elements). ``make eco-equivalence`` in the working build proved the ECO's
routed netlist equal to the patched RTL (``EQUIVALENT``, exit 0).

signoff run --release
---------------------

``signoff run --release`` ran on both revisions in the working build, whose
layout files have the hashes above: the base at commit bdfde40 and the ECO at
6f18519, which renews the ECO's figures in ``runs/signoff.csv`` with a
``--record`` run of its placement, size, routing, slack and power checks. The
base's figures there are those of release 1.1, which its layout keeps. The ECO's
first release run was killed with the clean run's ECO part and ran again from
02:52 on.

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
     - 65 min 20 s
   * - ECO (``sbe_eco``)
     - SIGNOFF PASS sbe_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
     - 55 min 48 s

Each report marks the run as a release and lists no check as not run, and the
record check passed 18 of 18 items on each. The ECO's frozen table and goals::

   frozen: ports, pins, pin_order, outline, clock_tree, layer/M8, layer/M9: 0 changes
   goals:  cells_moved 5 (at most 400), nets_rerouted 9817 (at most 10000)
   notes:  cells_added = 2160, cells_removed = 140, cells_resized = 0

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Base
     - ECO
   * - setup at SS, ``func``
     - +65.63 ps
     - +19.55 ps
   * - hold at FF, ``func`` and ``shift``
     - +6.74 ps
     - +7.19 ps
   * - setup at SS, ``shift``
     - +7.649 ns
     - +7.649 ns
   * - port skew
     - 10.2 ps
     - 11.5 ps
   * - static IR drop, worst rail
     - 1.48%
     - 1.49%
   * - power on the workload run, TT
     - 97.87 mW
     - 98.35 mW
   * - wire length
     - 682,328 um
     - 718,224 um
   * - placed cells
     - 65,107
     - 67,127
   * - lines and branches covered, mutants caught (all, control)
     - 99.8%, 99.6%, 96.7%, 95.0%
     - 99.8%, 99.6%, 96.7%, 95.0%
   * - DRC markers in judged rules, in stock rules (50 windows)
     - 0, 43,861
     - 0, 49,552

The two surviving mutants of each revision are the clock gate enables that the
plan lists. ``signoff/pending`` is empty.

DRC draw of the ECO's seed 6
----------------------------

Seed 6 of the ECO had shown one ``GATE.ACTIVE.S.4`` marker on the layout of
release 1.1, where a new ``AO21x1`` abutted an ``AO211x2``. New cells of both
masters now keep a free site on each side (44 cells after placement, 42 after
repair), and the same draw ran on the new ECO layout::

   signoff run signoff/sbe_eco.toml --only drc --seed 6 -j 2 --out build/signoff-eco-drc-seed6

It passed, with 0 markers in judged rules, the GDS equal to the database in
wires and cells, and no ``GATE.ACTIVE.S.4`` marker. 46,909 markers lie in the 15
stock rules (V5.M6.AUX.2 22,252, M4.S.5 4,578, V7.M8.AUX.2 4,313, M8.W.2 4,158,
V2.M3.AUX.2 4,068, M1.S.2 2,774, LIG.S.4-5 2,487, M5.S.5 2,058, and fewer in
seven more). Two earlier starts of this draw were stopped to free memory for the
sign-off runs, and the third ran to its end in 39 minutes. No other seed ran on
the new layout.
