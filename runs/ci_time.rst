CI time
=======

CI runs ``.ci/run``, which checks that the installed tools are present and
calls ``make ci``. That covers the sign-off groups lock, design, bench, coverage
and mutants, the layout through global placement, the equivalence of the placed
netlist with the RTL, the early sign-off check on the placed DEF and the
floorplan check. The specification aims at 20 minutes. Up to commit 59dcbd6
these steps ran one after another and took 50 to 55 minutes on 8 threads. From
commit 4702494 they take about 17 minutes on the same 8 threads.

Runs
----

Every figure below names one of these runs. The machine has 15 cores and was
shared with other jobs throughout, so wall times are noisy and CPU times (user
and system, from ``/usr/bin/time -v``) are given beside them. Load is the
one-minute load average at the start and end of the run.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Command
     - Load
   * - ``ci_earlier``
     - before e9e43a1
     - ``.ci/run``, the run behind the README's 50 minutes
     - not recorded
   * - ``ci_2d5f22a``
     - 2d5f22a
     - ``.ci/run``, times from its log and files
     - not recorded
   * - ``ci_before``
     - 59dcbd6
     - ``.ci/run`` from a fresh clone with an empty HOME
     - 11.1 to 16.7, up to 23
   * - ``ci_after``
     - 4702494
     - ``.ci/run`` from a fresh clone with an empty HOME
     - 14.6 to 11.7, up to 26
   * - ``ci_final``
     - 7e866db, after the merge of main
     - ``.ci/run`` from a fresh clone with an empty HOME
     - 8.2 to 14.5
   * - ``bench_before``
     - 59dcbd6
     - ``signoff run --only design,bench -j 8``
     - 2.1 to 15.6
   * - ``bench_after``
     - e55498b
     - ``signoff run --only design,bench -j 2``
     - 10.6 to 15.0
   * - ``build_after``
     - e55498b
     - the bench build with the sign-off's options, compiled with four jobs
     - 10.8 to 9.6
   * - ``coverage_after``
     - e55498b
     - ``signoff run --only coverage -j 1``
     - 14.5 to 10.8
   * - ``mutants_after``
     - e55498b
     - ``signoff run --only mutants -j 4``
     - 15.2 to 15.3
   * - ``early_3``
     - e55498b
     - ``make early NUM_THREADS=3``
     - 16.4 to 12.1

Where the time went
-------------------

The sign-off command builds the testbench in Verilator three times, for bench,
for coverage and for mutants, each with ``--output-split-cfuncs 1000`` and
``-O1``. In each build one C++ file took nearly all of the time. Verilation took
12 s (``bench_before``)::

   - Verilator: Built from 1.806 MB sources in 30 modules, into 19.110 MB in 31 C++ files needing 0.049 MB
   - Verilator: Walltime 12.364 s (elab=0.234, cvt=10.770, bld=0.000); cpu 12.257 s on 1 threads

The testbench called its eleven tests from one ``case`` statement in one
``initial`` block. Verilator inlines every task into the process that calls it,
and splits a process only between its top-level statements. That process became
one coroutine of 163,128 lines in an 11.9 MB file, with 466 inlined copies of
``fail`` (each with ``finish_bench``), 265 of ``ahb_transfer`` and 2,987 points
of suspension. In ``ci_2d5f22a`` the compiler spent 18.6 minutes on that file,
while the other 30 files took 30 s. The twelve runs take about 5 s together,
the longest being ``test=regs`` at 2.8 s, so no run was shortened.

In the single sign-off run of ``ci_2d5f22a`` the bench group ended at 1,145 s,
coverage at 1,192 s and mutants at 2,415 s. The mutant check waited for job
slots until the bench and coverage builds had ended, then spent 18 minutes on
its own build of the same testbench around the mutated netlist, and 3 minutes on
its runs and proofs. Synthesis (36 s), floorplan (6 s), placement (50 s),
equivalence (36 s), the early check (430 s) and the floorplan check only started
after that.

The same order held in ``ci_before``, under a higher load.

.. list-table::
   :header-rows: 1

   * - Step
     - ``ci_before``
     - ``ci_after``
   * - sign-off groups
     - one run of 2,688 s (bench ended at 1,182 s, coverage at 1,239 s)
     - two runs beside the layout, 884 s and 941 s
   * - synthesis, floorplan, placement
     - 95 s, after the sign-off run
     - 183 s on 4 threads
   * - equivalence
     - 44 s on 8 threads
     - 75 s on 4 threads
   * - early check
     - 461 s on 8 jobs
     - 766 s on 4 jobs
   * - whole CI
     - 3,301 s, 6,847 s CPU
     - 1,039 s, 4,135 s CPU

Fix
---

Commit e55498b runs each test in an ``initial`` process of its own, started by an
event once reset and the parameter read are done. Verilator now splits every
test process. The largest piece of a test has 9,733 lines, and no C++ file is
larger than 1.4 MB (11.9 MB before). The tests ``core_reset`` and
``mgmt_reset`` fork at their top level, and a split there separated a fork from
its join variable, so the C++ did not compile. Their calls stay inside a
condition and each is compiled whole (5,900 and 6,800 lines). The twelve runs
print the same counts of edges, lines, snoops, responses, completions and held
reads as before, in Verilator and in the four-state simulator
(``make bench-four-state``), and an unknown test name still fails. No test,
check or assertion changed.

The merge of main at ba1b9a2 folds the retire test into the chain run and adds
``reset_sync``. The chain process runs both tests in turn and ``reset_sync``
has a process of its own. The bench then compiles in 96 s on four jobs with
the sign-off's options, the twelve runs pass, and the four-state simulator
prints the same counts as with main's dispatch. The CI runs below were made
before that merge, except ``ci_final``. It passed in 679 s (3,968 s CPU) with
parts of 579 s (``ci-bench``), 675 s (``ci-mutants``), 80 s (``ci-layout``) and
563 s (``ci-placed``). Its mutant check caught 37, judged 11 as hung, proved 2
equivalent and left 2 survivors (12 and 90). The hung ones are the long failing
runs named below, and their logs are empty.

Commits 694907f and 4702494 run the parts of ``make ci`` side by side under
``make -k``, each with its own sign-off output folder and a log in ``build/ci``.
A part that fails prints the last 40 lines of its log, the other parts run on,
and ``make ci`` fails once all have ended.

.. list-table::
   :header-rows: 1

   * - Part
     - Steps
     - Threads
     - Time in ``ci_after``
   * - ``ci-bench``
     - sign-off lock, design, bench and coverage
     - 1
     - 884 s
   * - ``ci-mutants``
     - sign-off mutants
     - 3
     - 941 s
   * - ``ci-layout``
     - synthesis, floorplan, placement
     - 4
     - 183 s
   * - ``ci-placed``
     - after ``ci-layout``: equivalence, floorplan check, early check, each
       run even when one before it fails
     - 4
     - 851 s (75 s, 10 s, 766 s)

The shares keep 8 threads busy at most. The early check runs six timing
sessions and then two audits, and it counts each audit as two jobs. With three
jobs it ran the audits one after the other and took 910 s (``early_3``), so the
placed design gets the layout's four threads and runs its checks in turn.

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Before
     - After
   * - bench build, C++ compile with four jobs
     - about 20 min (``bench_before``)
     - 77 s, 238 s CPU (``build_after``)
   * - design and bench groups
     - 1,226 s on 8 jobs, 1,251 s CPU (``bench_before``)
     - 178 s on 2 jobs, 272 s CPU (``bench_after``)
   * - coverage group
     - ended at 1,192 s in one run (``ci_2d5f22a``)
     - 398 s on 1 job, 348 s CPU (``coverage_after``)
   * - mutants group
     - ended at 2,415 s in one run (``ci_2d5f22a``)
     - 588 s on 4 jobs, 1,771 s CPU (``mutants_after``)
   * - mutant verdict
     - 47 caught, 2 equivalent, 3 survivors (``ci_2d5f22a``), 46 caught and
       1 hung, 2 equivalent, the same 3 survivors (``ci_before``)
     - 46 caught and 1 hung, 2 equivalent, the same 3 survivors (``mutants_after``,
       ``ci_after``)
   * - whole CI, 8 threads
     - 3,032 s (``ci_earlier``), about 2,970 s (``ci_2d5f22a``),
       3,301 s, 6,847 s CPU (``ci_before``)
     - 1,039 s, 4,135 s CPU (``ci_after``)

A hung mutant counts as caught. Mutant 28 hung in ``ci_before``, with the old
testbench, and in ``mutants_after``, and mutant 102 hung in ``ci_after``. Both
were caught in ``ci_2d5f22a``. The last run of mutant 102 printed the same 167
lines in ``ci_2d5f22a``, ``ci_before`` and ``ci_after``, and that of mutant 28
the same 7 lines in ``ci_2d5f22a`` and ``ci_after``. The verdicts differ only in
how the sign-off command judged the end of these long failing runs.

``ci_before`` and ``ci_after`` passed. The early check is now the longest part. In
``ci_after`` the path through ``ci-layout`` and ``ci-placed`` took 1,034 of the
1,039 s, 766 s of it in the early check. With six jobs it would run all six
timing sessions at once, but the parts would then need more than 8 threads.
A further part, such as the lock, design and bench checks of the ECO revision on
a patched copy, joins by adding its target to ``CI_PARTS`` with its own thread
count. On one thread it would raise the total to 9 of the 15 cores.

With the ECO part
-----------------

Commit dc4ec26 adds ``ci-eco``, the lock, design and bench checks of the ECO
revision on its patched copy, on one thread, so the parts take 9 threads.
``.ci/run`` from a fresh clone with an empty HOME passed in 786 s, with 4,370 s
of CPU, at a load of 12 to 14 from other jobs (``ci_eco``):

.. list-table::
   :header-rows: 1

   * - Part
     - Wall time
   * - ``ci-layout``, synthesis to placement on 4 threads
     - 141 s
   * - ``ci-eco``, lock, design and bench of the ECO revision
     - 401 s
   * - ``ci-placed``, equivalence, floorplan check and early check
     - 640 s after ``ci-layout``
   * - ``ci-bench``, lock, design, bench and coverage of the base
     - 647 s
   * - ``ci-mutants``
     - 761 s
   * - whole CI
     - 786 s

At release 1.0
--------------

``.ci/run`` from a fresh clone of commit 5f29285 with an empty HOME passed in
566 s, with 3,510 s of CPU, on a machine with no other job. The layout part now
passes its thread count as ``LAYOUT_THREADS``, which the layout stages follow
since the thread counts were pinned (commit 3fe2aca).

.. list-table::
   :header-rows: 1

   * - Part
     - Wall time
   * - ``ci-layout``, synthesis to placement on 4 threads
     - 77 s
   * - ``ci-eco``, lock, design and bench of the ECO revision
     - 253 s
   * - ``ci-bench``, lock, design, bench and coverage of the base
     - 450 s
   * - ``ci-placed``, equivalence, floorplan check and early check
     - 454 s after ``ci-layout``
   * - ``ci-mutants``
     - 562 s
   * - whole CI
     - 566 s

On a replacement machine
------------------------

``.ci/run`` from a fresh clone of commit d55a16f, with an empty HOME and only
``PATH`` and ``PYTHON_EXE`` in the environment, passed in 852 s on the new
machine of record ``make_signoff_both``. Four seeded DRC draws (``-j 2`` each)
shared the machine throughout, so the parts took longer than in the run above.

.. list-table::
   :header-rows: 1

   * - Part
     - Wall time
   * - ``ci-layout``, synthesis to placement on 4 threads
     - 179 s
   * - ``ci-eco``, lock, design and bench of the ECO revision
     - 431 s
   * - ``ci-placed``, equivalence, floorplan check and early check
     - 670 s after ``ci-layout``
   * - ``ci-bench``, lock, design, bench and coverage of the base
     - 719 s
   * - ``ci-mutants``
     - 795 s
   * - whole CI
     - 852 s

At release 1.1
--------------

``.ci/run`` from a fresh clone of commit c956fd6, with an empty HOME and only
``PATH`` in the environment, passed in 674 s. One seeded DRC draw (``-j 2``)
shared the machine throughout. The parts do not run the routing stages, so the
delay cell stage of release 1.1 adds nothing to CI.

.. list-table::
   :header-rows: 1

   * - Part
     - Wall time
   * - ``ci-layout``, synthesis to placement on 4 threads
     - 79 s
   * - ``ci-eco``, lock, design and bench of the ECO revision
     - 326 s
   * - ``ci-bench``, lock, design, bench and coverage of the base
     - 576 s
   * - ``ci-placed``, equivalence, floorplan check and early check
     - 586 s after ``ci-layout``
   * - ``ci-mutants``
     - 670 s
   * - whole CI
     - 674 s

At release 1.2
--------------

``.ci/run`` from a fresh clone of commit 660be99, with an empty HOME and only
``PATH`` in the environment, passed in 583 s on a machine with no other job. The
parts do not run the ECO's layout stages, so the contained route adds nothing to
CI.

.. list-table::
   :header-rows: 1

   * - Part
     - Wall time
   * - ``ci-layout``, synthesis to placement on 4 threads
     - 66 s
   * - ``ci-eco``, lock, design and bench of the ECO revision
     - 264 s
   * - ``ci-bench``, lock, design, bench and coverage of the base
     - 475 s
   * - ``ci-placed``, equivalence, floorplan check and early check
     - 501 s
   * - ``ci-mutants``
     - 580 s
   * - whole CI
     - 583 s
