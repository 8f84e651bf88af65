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

Sign-off function checks
------------------------

``signoff run signoff/sbe_eco.toml --only bench,coverage,mutants -j 4`` on the
patch at da70205 (output ``build/signoff-eco-function-2``) gave SIGNOFF PARTIAL
with all three groups passed::

    PASS  bench        16 of 16 items passed, 244 s
    PASS  coverage     3 of 3 items passed, 252 s
    PASS  mutants      2 of 2 items passed, 735 s
    figures: bench_lines_per_ns=1 bench_cycles=3018 bench_accept_to_bisnp_max=3

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Bar
   * - lines, branches
     - 99.85%, 99.59%
     - 90%
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 26 of 30, 14 of 20

Two mutants survive, and both are survivors of the base revision too. Survivor 12
holds the write staging clock gate's enable (``head_valid_q``) at 1, so the
staging registers load in cycles without a head, and ``stage_valid`` still keeps
the macros from writing. Survivor 91 holds ``head_valid`` at 1 in the load
enable of entry 8's address register, so a free entry loads an address with no
head. The interface leaves the address of a free entry undefined, and the entry
loads its own address when it is allocated. Neither changes a port or a
specified register value, so no test can catch them and none was added.

Not run or not passed
---------------------

The sign-off command's function checks (``signoff run signoff/sbe_eco.toml
--only bench,coverage,mutants -j 4``, started at commit facca91) ended the bench
check with ERROR, because the Verilator build of the bench had not finished after
60 minutes while the machine ran at a load of 13 to 21 on 15 cores. The same
check on the ECO RTL with the base bench timed out the same way. That bench still
held every test in one process, which took the longest to compile. The run was
stopped during the coverage build once its sources were out of date, and the
function checks were run again on the current patch, as above. Gate-level
simulation, the other sign-off groups and the Murphi models were not run for this
record.
