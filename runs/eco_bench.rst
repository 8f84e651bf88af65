ECO testbench (eco_bench)
=========================

The ECO testbench (``eco/tb.patch`` at commit da70205) and the ECO RTL
(``eco/rtl.patch`` at commit 686bd5b) were applied to ``build/sbe_eco/src`` by
``make eco-src``, and ``make BUILD_DIR=build/sbe_eco bench-four-state`` ran the
copy's twelve runs in the four-state simulator. The same patched bench, with its
expected revision set to 1, was run on the base RTL in the same simulator. The
base Makefile's ``bench`` target then built the same copy in Verilator and ran
the twelve runs, which passed with the same figures and merge counts in 5.9 s
together.

.. list-table::
   :header-rows: 1

   * - Run
     - ECO RTL, both simulators
     - Base RTL, revision 1
     - Merges
     - Figures
   * - ``test=workload``
     - pass
     - pass
     - 0
     - ``lines_per_ns`` 1.000, ``accept_to_bisnp_max`` 3
   * - ``test=chain``
     - pass
     - pass
     - 79
     -
   * - ``test=read``
     - pass
     - pass
     - 0
     -
   * - ``test=picker``
     - pass
     - pass
     - 0
     - ``accept_to_bisnp_max`` 3
   * - ``test=order``
     - pass
     - pass
     - 0
     -
   * - ``test=regs``
     - pass
     - pass
     - 0
     -
   * - ``test=core_reset``
     - pass
     - pass
     - 0
     -
   * - ``test=reset_sync``
     - pass
     - pass
     - 0
     -
   * - ``test=mgmt_reset``
     - pass
     - pass
     - 0
     -
   * - ``test=model_case``
     - pass
     - pass
     - 0
     -
   * - ``test=random +seed=1``
     - pass
     - pass
     - 5
     -
   * - ``test=random +seed=2``
     - pass
     - pass
     - 8
     -

Every merge case of ``test=chain`` was met. The counts on the ECO RTL were:
68 merges in the cases, 52 into a tail in write staging, 54 into a QUEUED and 14
into a WAITING tail, 3 into a tail that had merged before, 2 on consecutive
edges, 1 in the cycle of the tail's first BISnp, 2 in the cycle of the tail's
release (1 with an empty mask), 1 with no byte enable, 2 with a read held on the
head, 1 with a start held on the head in the merge cycle, 1 after the head's
one-cycle start stall, 3 with a read held on the tail, 2 with every entry in use,
1 with ``PAR_INJECT`` pending, 1 after a region change, 1 full write chained onto
a merged tail and 1 read stall of a head that could merge. The stalls that
border them were met too: 81 behind a tail from another host (all with an older
entry from the head's host), 4 behind an ISSUED tail (1 in the cycle after the
first BISnp) and 16 behind a SNOOPED or SENT tail.

Broken copies of the patched RTL were run through ``test=chain``,
``test=random +seed=1`` and ``test=regs``. Each fails ``test=chain``: a merge into
an ISSUED tail, a merge only into a WAITING tail, a merge from any host, a merge
only with a free entry, the parity inject applied to a merge, ``u_be`` written in
full at a merge, and bit 4 or bit 5 of the merge target held low. Before the
sweep of every entry was added, the last two passed. The patched bench with
revision 2 fails on the base RTL, and with revision 1 on the ECO RTL.

Not run or not passed
---------------------

The sign-off command's function checks (``signoff run signoff/sbe_eco.toml
--only bench,coverage,mutants -j 4``, started at commit facca91) ended the bench
check with ERROR, because the Verilator build of the bench had not finished after
60 minutes while the machine ran at a load of 13 to 21 on 15 cores. The same
check on the ECO RTL with the base bench timed out the same way. That bench still
held every test in one process, which took the longest to compile. The run was
stopped during the coverage build once its sources were out of date, so the ECO
revision's coverage and surviving mutants are not known, and the function checks
must be run again on the current patch.
