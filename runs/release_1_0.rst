Release 1.0
===========

``signoff run --release`` ran on both revisions in the clean checkout of commit
c68dbbe, right after its ``make signoff`` (record ``make_signoff_both``), on the
layouts that run had built. The two runs went side by side, each on 6 threads
and with its own output folder:

.. code-block:: text

   signoff run signoff/sbe_eco.toml --release -j 6 --out build/signoff-release-sbe_eco
   signoff run signoff/sbe.toml --release -j 6 --out build/signoff-release-sbe

.. list-table::
   :header-rows: 1

   * - Revision
     - Verdict
     - Wall time
   * - base (``sbe``)
     - SIGNOFF PASS sbe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     - 40 min 45 s
   * - ECO (``sbe_eco``)
     - SIGNOFF PASS sbe_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
     - 42 min 42 s

Each report marks the run as a release and lists no check as not run. Its
inputs (the RTL, testbench, constraints, design file, synthesized netlist, DEF
and GDS: 29 files for the base, 30 for the ECO) have the same hashes as those of
the ``make signoff`` run, and every figure is the same but the RTL simulation's
time. The notes are those of the ``make signoff`` run too. The ones that say
what a check left out or estimated are:

.. code-block:: text

   rtl:        not a full proof: 7 of 33154 compare points rest on 20000 random cycles (u_regs.resp_rdata[10], ...)
   slack:      paths that touch fakeregfile_64x64 are estimates: the timing views are typical only
   corners:    one set of RC rules serves the slow and the fast corner
   power:      activity comes from a run without cell delays, so glitch power is left out
   power:      the power of fakeregfile_64x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   ir:         static, with ideal supplies: VDD over its 22 pin shapes on M9; VSS over its 23 pin shapes on M9
   equiv:      compared only with scan_en = 0
   crossings:  mode shift only shifts scan chains, and was not searched
   crossings:  listed with a reason, and not verified: other/rst_n, other/rst_n#2
   crossings:  structure only: Gray coding, pulse widths and the data's stability are left to the bench
   routing:    nets with a non-default rule were held to the LEF's spacing, not to that rule's
   lvs:        asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   drc:        the deck ran on 50 of the die's 247 windows; --seed draws others
   drc:        43861 markers lie in 15 rules that stock blocks break too, and are not judged (base)
   electrical: neither Liberty nor the SDC limits fanout
   mutants:    survivor 12 (all) and survivor 90 (control), the two clock gate enables that the plan lists

The checks that had nothing to judge are the same as in every whole run: no
frozen table for the base, no antenna rules in the kit, no committed view named
for a rebuild, no hardened block below this level, and no planted fault.
``signoff/pending`` is empty.

An earlier release run of the ECO revision, in the clean checkout of commit
3fe2aca, was stopped by the kernel's out-of-memory killer while four sign-off
runs shared the machine; a release run of the base was stopped by hand at the
same time to free memory. Neither is counted.

Again on a replacement machine
------------------------------

The same two commands ran again on the new machine of record
``make_signoff_both``, on the layouts that its ``make signoff`` rebuilt, in the
checkout of commit 4a587f9, whose inputs to sign-off are those of c68dbbe. The
two runs went side by side, each on 6 threads, with nothing else on the machine.

.. list-table::
   :header-rows: 1

   * - Revision
     - Verdict
     - Wall time
   * - base (``sbe``)
     - SIGNOFF PASS sbe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     - 1 h 6 min 49 s
   * - ECO (``sbe_eco``)
     - SIGNOFF PASS sbe_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
     - 1 h 5 min 13 s

Both reports mark the run as a release, list no check as not run and give the
sign-off command's version as 1.6d. Their inputs (29 and 30 files) have the same
hashes as those of that ``make signoff`` run, and every figure is the same but
the RTL simulation's time. The largest process held 9.9 GB.
