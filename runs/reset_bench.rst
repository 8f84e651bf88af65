Second bench: core resets between rounds of writes
==================================================

The ingress buffer of ``sbe_ingress`` holds two lines, with a write slot and a
read slot pointer that each flip once a line. With the reset of the read slot
pointer removed (``read_slot <= 1'b0`` at line 57 of ``rtl/sbe_ingress.sv``),
every run of the specification's testbench passed, in ``make bench`` and in
sign-off's ``bench``: 12 of 12 in both revisions. At each of its core resets
that traffic follows, the pointer already holds its reset value, so the fault
changes nothing the bench sees. This record gives the bench that catches it and
the sign-off runs of both revisions with that bench. The layouts are those of
record ``eco_route_first``, unchanged.

A check in the locked testbench, undone
---------------------------------------

The check was first added to ``test=core_reset`` in ``tb/sbe_tb.sv`` (commit
a935daf): two core resets with one line between them. It caught the fault in
both revisions, and CI from a fresh clone passed (590 s). The testbench files
are locked, and the whole sign-off run of the base at that commit failed on
that alone::

   FAIL  lock         2 of 3 items passed, 0 s
           fail files: 1 of 12 locked files are missing or changed: tb/sbe_tb.sv
   SIGNOFF FAIL sbe (not signed off): 27 passed; failed: lock; not applicable: frozen, antenna, rebuilt, levels, faults, record

CI did not show it, because the lock's source is not part of a clone and the
check is not applicable there. Commit a4019a5 undid the change.

The second bench
----------------

``tests/bench/sbe_reset_tb.sv`` (top ``sbe_reset_tb``, run ``+test=rounds``)
instantiates ``sbe`` alone and reuses the bench package and the host and pool
models of ``tb/``. Every host shares every line, the hosts answer each BISnp
after 2 cycles and the pool completes each write after 4. The rounds send 1, 2,
3, 4, 1 and 6 full-line writes to lines of their own, each ended by a core
reset once its lines are in the pool. A last reset falls with 12 lines accepted
and none written, and a round of 3 lines follows. After each reset, every pool
write and every BISnp must belong to a line sent since that reset; a pool write
must carry that line's data, byte enables and host, unpoisoned, once; and each
round must give 7 BISnps a line. Its run on the RTL::

   round 0: 1 lines sent, 1 written to the pool, 7 BISnps
   round 1: 2 lines sent, 2 written to the pool, 14 BISnps
   ...
   round 5: 6 lines sent, 6 written to the pool, 42 BISnps
   stream: core reset with 12 lines accepted and 0 written to the pool
   round 6: 3 lines sent, 3 written to the pool, 21 BISnps
   BENCH PASS

With the fault, the first round after the first odd count fails, in both
revisions::

   round 0: 1 lines sent, 1 written to the pool, 7 BISnps
   error: edge 782: the pool write of line 000000010040 carries other data or byte enables than the line sent
   error: edge 783: the pool write of line 000000010041 carries other data or byte enables than the line sent
   error: edge 802: line 000000010041 was written to the pool 2 times
   error: edge 884: round 1: 21 BISnps for 2 lines shared by 7 hosts each

Both sign-off configurations name the bench as an ``[[extra_bench]]``, which
sign-off's coverage and mutants run beside the specification's bench and which
does not count at a release, and list the fault as ``ingress_read_slot_reset``
(``tests/faults/ingress_read_slot_reset.patch``), whose command is ``make
bench-extra`` or ``make eco-bench-extra``.

Sign-off
--------

``make signoff`` at commit 87de8d9, with every layout stage unchanged, both
revisions side by side on 6 threads each. The final DEFs and GDS are those of
record ``eco_route_first`` (base DEF ``51b43143…``, GDS ``e882f682…``; ECO DEF
``ad00b67e…``, GDS ``e0fa2f7c…``). Excerpts, base::

   PASS  mutants      2 of 2 items passed, 2524 s
           note: all: 96.7% by the design's own bench alone, which is what binds at a release
           note: control: 95.0% by the design's own bench alone, which is what binds at a release
   PASS  faults       1 of 1 items passed, 59 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sbe: 30 passed; not applicable: frozen, antenna, rebuilt, levels

ECO::

   PASS  faults       1 of 1 items passed, 65 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sbe_eco: 31 passed; not applicable: antenna, rebuilt, levels

The faults item reads, in both: "the command exited with 2 and printed 'FAIL
sbe_reset_tb:test=rounds'". Every figure equals that of record
``eco_route_first``: setup +78.5 and +24.3 ps, hold +8.0 ps, cell area 9,344.0
and 9,521.6 um2, power 97.44 and 97.87 mW. The mutants drawn are the same 30 and
20, with the same two survivors (12 and 90, 91 in the ECO's numbering), and
coverage is 99.8% of lines and 99.6% of branches. The faults check copies the
project without 277 built files of over 1 MB; its bench builds from the RTL.

.. image:: img/eco_route_first.png
   :width: 600

The ECO layout of record ``eco_route_first``, unchanged in this run.

CI from a fresh clone of commit bd31bc6 with an empty HOME passed in 556 s;
its bench and ECO parts ran the second bench on both revisions
(``pass  sbe_reset_tb:test=rounds``).

What stays open
---------------

At a release, coverage and mutants count the specification's bench alone, and
that bench passes with this fault. The release bars therefore do not catch it;
the faults check and CI's ``bench-extra`` runs do.
