make signoff of both revisions from a clean checkout
====================================================

Each run is ``make signoff`` as one command, with the Makefile's default
settings, in a fresh clone whose ``build/`` was a link to a new, empty folder
under ``/var/cache``. The target synthesizes the frozen RTL and runs the layout
stages to the base's GDS on 8 threads, then runs two parts side by side, each
with its log in ``build/signoff-logs``: the base's sign-off (``-j 6``) and own
checks, and the ECO revision's patched copy, synthesis, ECO stage on 4 threads,
sign-off (``-j 6``) and own checks. Other jobs shared the machine during both
runs, with a load of 14 to 23 on its 15 cores at times.

Runs
----

.. list-table::
   :header-rows: 1

   * - Commit
     - Base
     - ECO
     - Own checks
     - make exit
     - Wall time
   * - 3fe2aca
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
     - base: views check FAIL (run before the views were written); all others pass
     - 2
     - 1 h 12 min 13 s
   * - c68dbbe
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
     - all pass on both, script tests pass
     - 0
     - 1 h 19 min 24 s
   * - 7409569
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
     - all pass on both, script tests pass
     - 0
     - 1 h 25 min 11 s
   * - c7ac68d
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
     - all pass on both, script tests pass
     - 0
     - 1 h 27 min 41 s
   * - bdfde40
     - SIGNOFF PASS, 29 passed
     - killed by the kernel for lack of memory; ``make signoff-eco`` in the same checkout: SIGNOFF PASS, 30 passed
     - all pass on both, script tests pass
     - 2, then 0
     - 1 h 37 min, then 55 min 25 s

At 3fe2aca the layout thread counts were pinned in the stage stamps: earlier,
``make signoff NUM_THREADS=8`` would have run the ECO stage on 8 threads, which
is not the layout that was signed off on 4. Both runs rebuilt the layouts of
records ``signoff_fourth`` and ``eco_merge`` to the byte: the base's
``6_final.def`` and netlist and the ECO's ``6_final.def`` equal those of the
final layouts, and every figure in ``runs/signoff.csv`` came out within 0.1% of
its recorded value (16 figures for each revision). The layouts are therefore
those of ``img/signoff_fourth.png`` and ``img/eco_merge.png``.

.. image:: img/eco_merge.png
   :width: 400

The first run failed one own check of the base. ``scripts/check_views.py`` ran
among the layout checks, ahead of ``make views-base``, which writes the views it
reads, so it found no views. Later in the same run the views were written and
the same check passed all 13 items. At c68dbbe the views check runs only where
the views are written, and ``signoff-base`` builds the base's views before the
script tests. The ECO's views come from ``make views``, whose ECO check still
fails one item (``runs/views.rst``).

On a replacement machine
------------------------

The third run went on a new machine, in a checkout with a clean working tree
whose ``build/`` was a link to a new, empty folder under an empty
``/var/cache``, so nothing came from an earlier build. Commit 7409569 differs from c68dbbe only in
``README.rst``, ``tools/README.rst`` and ``runs/``. ``make signoff`` ran as one
command with the Makefile's defaults, beside two seeded DRC draws on the base
layout (``-j 2`` each) from 11:57 on, and exited 0 after 1 h 25 min 11 s, with a
largest process of 9.5 GB. Both sign-off runs list no check as not run, and
their reports give the sign-off command's version as 1.6d.

Every one of the 32 figures that ``runs/signoff.csv`` records for the two
revisions came out equal to its recorded value at the precision recorded there:
setup +65.63 ps and +19.16 ps at SS, hold +3.443 ps and +2.426 ps at FF, 54,351
and 54,903 cells after synthesis, cell area 9,543.25 and 9,735.23 um2, wire
length 682,207 and 714,215 um, power 97.86 and 98.13 mW. The layouts are those
of release 1.0. Their hashes, for a later rebuild to compare against:

.. code-block:: text

   2c55de5bdb0cad9e92b444c1e71ec4f914f09b93b6b83788a049ef2e26d2e20b  sbe/synth/sbe.v
   4d3fd8680be763209473bd813d71d69c543ff5a38fe14c8e4d19d126fefdaa52  sbe/6_final.def
   4be13b337f89624c673f21bde8ba474a9c748b9ec8907e38b7aca419611d34bb  sbe/6_final.gds
   847f503fe85dccd6a75172ce0e9898e04add1459dfd18eeb613fc1d18e46ec1d  sbe_eco/synth/sbe.v
   a69df175fe1ea044d2d8ff82d702bef4bd9a3bff3672d9bcc97ab64ff13fdb9a  sbe_eco/6_final.def
   f947ae499be9e657b8537bcc29a3bf59c17df4ded41898150a13ecc6661f326b  sbe_eco/6_final.gds

The own checks gave the same lines as in the second run below, word for word
but for the scan check's run time (205 s and 211 s).

With delay cells for the top's hold margin
------------------------------------------

The fourth run took commit c7ac68d, which adds the stage that gives each
endpoint under 8 ps of hold at FF a delay cell (record ``hold_pins``), in a
fresh clone whose ``build/`` was a new, empty folder. It started at 17:58:51;
the base reached GDS at 18:06:08 and the ECO stage ended at 18:20:33 (694 s).
Two sign-off runs of ``--only slack,clocks,electrical`` on a trial build of the
same change shared the machine in the first half hour. ``make signoff`` exited 0
after 1 h 27 min 41 s. The stage before the new one wrote a database equal to
the release's routed database, so the layouts differ from release 1.0 only by
the new cells, their nets and what the ECO stage made from them. Hashes:

.. code-block:: text

   2c55de5bdb0cad9e92b444c1e71ec4f914f09b93b6b83788a049ef2e26d2e20b  sbe/synth/sbe.v
   fb38fc79f2759db48e149d249a0000aea25443c29067a24ec426ac04c38c7c6f  sbe/6_final.def
   f45b5aedbdfdfc456c4e3fa07b03e23dccef47581067d737b9fd32ff5b216c9c  sbe/6_final.gds
   847f503fe85dccd6a75172ce0e9898e04add1459dfd18eeb613fc1d18e46ec1d  sbe_eco/synth/sbe.v
   83cbad82da633aa783eb6471f88c7adc642764a6cff498d20057e0704257d196  sbe_eco/6_final.def
   cc6677731ebb47e647c0258018720e11665ff2a270d6db6528ba1d119890fe0f  sbe_eco/6_final.gds

Verdicts and the record check, which compares with the figures of release 1.0::

   base: PASS  record       18 of 18 items passed, 0 s
   base: SIGNOFF PASS sbe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   eco:  PASS  frozen       8 of 8 items passed, 590 s
   eco:          note: clock_tree: frozen.except allows 1 changes
   eco:          note: cells_added = 2362, with no bound
   eco:  PASS  record       18 of 18 items passed, 0 s
   eco:  SIGNOFF PASS sbe_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Own checks (excerpts)::

   base: PASS slow: insertion 219.9 ps (limit 350), skew 64.6 ps (limit 80)
   base: PASS fast: insertion 154.0 ps (limit 350), skew 53.1 ps (limit 80)
   base: PASS SLVT share: 1613 of 65107 cells, 2.5 % (limit 32 %)
   base: scan shift: PASS, x check: PASS, views check: 13 passed, 0 failed
   ECO:  PASS slow: insertion 223.1 ps (limit 350), skew 67.0 ps (limit 80)
   ECO:  PASS fast: insertion 156.6 ps (limit 350), skew 54.9 ps (limit 80)
   ECO:  PASS SLVT share: 2833 of 67167 cells, 4.2 % (limit 32 %)
   ECO:  scan shift: PASS, x check: PASS
   ECO:  PASS power grid on M1 to M7: 79687 elements in the base, 0 missing and 0 added in the ECO, 0 via definitions changed

The DRC deck read 50 windows of each layout with no judged marker (43,861 and
47,877 markers in rules that stock blocks break too). Both revisions caught 29
of 30 mutants and 19 of 20 control mutants, with coverage of 99.8% of lines and
99.6% of branches. The timing, power and IR figures of both revisions are in
record ``hold_pins``.

Timeline of the second run
--------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
   * - start
     - 08:59:51
   * - base synthesis
     - 09:00:16
   * - base layout stages to GDS
     - 09:06:14
   * - ECO synthesis
     - 09:07:03
   * - ECO stage (521 s)
     - 09:17:57
   * - base sign-off
     - 10:04:01
   * - ECO sign-off
     - 10:10:30
   * - ECO own checks
     - 10:14:10
   * - base own checks, views and script tests, end of make
     - 10:19:16

The largest process held 9.8 GB. A release run of the ECO revision that ran
beside the first run's parts and this one was stopped by the kernel's
out-of-memory killer at 09:23, with four sign-off runs and two DRC draws on the
machine; it is not counted. The release runs of record ``release_1_0`` ran after
this one, two at a time.

Verdicts
--------

Base, ``build/signoff-logs/base.log``::

   PASS  slack        42 of 42 items passed, 1667 s
   PASS  drc          3 of 3 items passed, 3008 s
   PASS  mutants      2 of 2 items passed, 3261 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sbe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

ECO, ``build/signoff-logs/eco.log``::

   PASS  frozen       8 of 8 items passed, 631 s
           note: clock_tree: frozen.except allows 1 changes
   PASS  goals        4 of 4 items passed, 0 s
           note: cells_added = 2398, with no bound
           note: cells_removed = 302, with no bound
           note: cells_resized = 0, with no bound
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sbe_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO
   * - setup at SS, ``func``
     - +65.6 ps
     - +19.2 ps
   * - hold at FF, ``func`` and ``shift``
     - +3.4 ps
     - +2.4 ps
   * - setup at SS, ``shift``
     - +7.65 ns
     - +7.65 ns
   * - port skew
     - 10.2 ps
     - 10.5 ps
   * - static IR drop, VSS (the larger rail)
     - 1.48%
     - 1.49%
   * - power on the workload run at TT
     - 97.9 mW
     - 98.1 mW
   * - placed cells
     - 64,894
     - 66,990
   * - existing cells moved by the ECO
     - not applicable
     - 0
   * - cells added, removed and resized by the ECO
     - not applicable
     - 2,398, 302, 0
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

Own checks, second run (excerpts)::

   base: PASS slow: insertion 219.9 ps (limit 350), skew 64.6 ps (limit 80)
   base: PASS fast: insertion 154.0 ps (limit 350), skew 53.1 ps (limit 80)
   base: PASS SLVT share: 1613 of 64894 cells, 2.5 % (limit 32 %)
   base: scan shift: PASS, x check: PASS, views check: 13 passed, 0 failed
   ECO:  PASS slow: insertion 223.5 ps (limit 350), skew 67.7 ps (limit 80)
   ECO:  PASS fast: insertion 156.9 ps (limit 350), skew 55.4 ps (limit 80)
   ECO:  PASS SLVT share: 2869 of 66990 cells, 4.3 % (limit 32 %)
   ECO:  scan shift: PASS (chain 9 of 672 cells), x check: PASS
   ECO:  PASS power grid on M1 to M7: 79687 elements in the base, 0 missing and 0 added in the ECO, 0 via definitions changed

Release 1.2
-----------

The fifth run took commit bdfde40, with the contained ECO route (record
``eco_contained``), in a fresh clone whose ``build/`` was a new, empty folder.
Every file of both revisions came out equal to the byte to those of the working
build, the GDS included now that it is written with fixed dates, and the base's
DEF and netlist equal those of release 1.1. The ECO part's sign-off run was
killed when five sign-off runs shared the machine's memory, and ``make
signoff-eco`` then ran the same part again in the same checkout with every stage
unchanged (record ``release_1_2``). Hashes, for a later rebuild to compare
against:

.. code-block:: text

   2c55de5bdb0cad9e92b444c1e71ec4f914f09b93b6b83788a049ef2e26d2e20b  sbe/synth/sbe.v
   fb38fc79f2759db48e149d249a0000aea25443c29067a24ec426ac04c38c7c6f  sbe/6_final.def
   da04abdcdfd0e2acd26eee8ecf3cc418f989c3200bcdf0bb770a37c05bc0cb91  sbe/6_final.gds
   8b5b1feb2cd67e107053f7c0a06d47168c4dfbfa7d442f6dd4575435d83e8e63  sbe_eco/synth/sbe.v
   7f2a740205078d9d4a4d086c3acc9d356cf5549f9c1df09bbabbc0b3351a3a5f  sbe_eco/6_final.def
   03b98cdf84f43929c2c0c98dfee14fddb13c9fe9ba6cbc1a82fc321518452646  sbe_eco/6_final.gds
