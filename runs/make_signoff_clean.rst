make signoff from a clean checkout
==================================

This run is ``make signoff NUM_THREADS=8`` as one command, in a fresh clone of
commit ce48775 whose ``build/`` was a link to a new, empty folder under
``/var/cache``. At that commit the target covered the base revision only. It
synthesized the frozen RTL, ran the layout stages to the GDS, ran the sign-off
command and then the project's own checks. Other jobs shared the machine
throughout, with a load of 11 to 18 on its 15 cores.

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
   * - synthesis
     - 34 s
   * - layout stages, floorplan to GDS
     - 7 min 38 s
   * - sign-off command
     - 2 h 6 min (7,570 s to its last check)
   * - own checks and script tests
     - 10 min
   * - whole command
     - 2 h 24 min 12 s, largest process 7.6 GB

The layout is that of ``hold_cause_48``: its netlist is the same file, to the
byte, as the one of that run, since every stage runs on a pinned thread count.

Verdict
-------

The sign-off command ended in SIGNOFF FAIL, with 27 checks passed and two
failed, so ``make signoff`` exited with 2::

   FAIL  electrical   12 of 13 items passed, 4296 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
   FAIL  record       14 of 17 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): bench_accept_to_bisnp_max
           fail cell_area_um2: 9558.3, recorded as 10037 (within 201)
           fail wire_length_um: 6.8287e+05, recorded as 7.0226e+05 (within 1.4e+04)
   SIGNOFF FAIL sbe (not signed off): 27 passed; failed: electrical, record

Both failures are the next work, and both are mended:

- ``rst_n``: in the clock tree stage, setup repair rebuffered the ``rst_n`` net
  and left the AND gate of ``fab_wr_ready`` on the pin. The placement stage now
  holds every input net that reaches only buffers (commit 2bfe2bd), and
  ``rst_n`` reaches one buffer in the final layout, ``signoff_fourth``.
- ``record``: the figures of runs/signoff.csv came from ``freeze_48``. The
  whole sign-off runs of the final layouts write them again with ``--record``,
  the new ``bench_accept_to_bisnp_max`` among them.

Figures against the README
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - README before (``signoff_third``)
     - This run
   * - setup at SS, ``func``
     - +66.5 ps
     - +47.3 ps
   * - hold at FF, ``func`` and ``shift``
     - +8.7 ps
     - +3.5 ps
   * - static IR drop, VDD and VSS
     - 1.06%, 1.04%
     - 1.12%, 1.30%
   * - power on the workload run at TT
     - 99.0 mW
     - 97.9 mW
   * - cell area
     - 10,037 um2
     - 9,558 um2
   * - coverage, lines and branches
     - 99.8%, 99.6%
     - 99.8%, 99.6%
   * - mutants, all and control
     - 28 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - throughput and worst accept to BISnp, workload run
     - 1.0 lines/ns, not printed
     - 1.0 lines/ns, 3 cycles

The surviving mutants are the two clock gate enables (12 and 90) that the plan
lists with their reasons. The reset bypass input (14) is now killed by the
``reset_sync`` run.

Own checks
----------

Every own check passed on this layout, and ``make script-tests`` showed each of
them failing on its broken inputs:

.. code-block:: text

   PASS slow: insertion 219.7 ps (limit 350), skew 63.5 ps (limit 80)
   PASS fast: insertion 152.6 ps (limit 350), skew 51.0 ps (limit 80)
   PASS SLVT share: 1212 of 64877 cells, 1.9 % (limit 32 %)
   PASS outline: core 177.984 x 118.8 um (ratio 1.498), die 182.30 x 123.12 um
   PASS start utilization: 51.4 % against 52 %
   scan shift: 16 chains, 775 edges, PASS
   x check: PASS, 8 control outputs known in 208 samples

Not covered
-----------

At commit ce48775 ``make signoff`` built the base revision alone. The target now
runs sign-off and the own checks on both revisions, and it has not been run as
one command from a clean checkout since. The final layouts were judged by
whole sign-off runs started by hand (records ``signoff_fourth`` and
``signoff_eco``).
