Model checking
==============

The ordering rules of the engine are checked in two Murphi models under ``model/murphi``. The message model treats every unit as an agent that takes one message at a time. The pipeline model steps the tracker, the snoop units and the memory writer one clock edge at a time, with the same registers as the RTL. Both are compiled with Rumur and run by ``make model``, outside CI. Every run uses 4 threads and must end within 300 s.

Message model
-------------

``sbe_messages.m`` holds the engine with 2 write entries and 2 read entries, a two-slot ingress FIFO, 3 hosts with a cache of one line each, the pool and the read path, all on one line of 2 bytes. Every host shares the line. A fabric write is accepted when it enters the FIFO and leaves it from the head slot. The messages are the fabric write, BISnp, BIRsp, the pool write and its completion, the read start, the read hold (the hold level of a registered read) and the read done. A message that its receiver does not expect in its present state is an error: a BIRsp for an entry that is not issued or whose bit is clear, a completion for an entry that was not sent, a second BISnp to a host for one entry. The sender of a fabric write drops its own copy, because the engine never snoops the source host.

The model checks:

- ownership: once the engine has taken the BIRsp of host ``h`` for a write, the cache of ``h`` never holds bytes older than that write;
- data: with no live write entry, the pool equals the newest accepted data of each byte, merged bytes included;
- order: pool writes arrive in accept order, and a read returns at least every write accepted before the engine takes its start. A read that misses a write of its own host is reported separately, when the read path takes the data, because the source host is never snooped for that write and would keep the older line;
- deadlock: a state with no enabled rule other than the final idle state is an error, and from every state a state with no live write entry can be reached (a Rumur liveness property).

Pipeline model
--------------

``sbe_pipeline.m`` has 3 write entries, 2 read entries, 2 hosts, 2 lines and 2 byte enables. Line 0 is shared by both hosts and line 1 by host 1 alone, so a write to line 1 from host 1 has an empty outstanding mask. It holds the two slots of the ingress FIFO (head and second slot), the write entries (state, line, host, tail, successor, outstanding mask), the read entries (hold, hold index, hold on the head, hold on the second slot), the line buffer words, the write staging register, for each host the pending bits, the new and release registers, the pick register, the BISnp output register and the credit count, the memory writer pick register and credit count, the pool port register, and the registered BIRsp, completion, read start and read done. Each ``clock`` rule is one edge. Inputs (fabric writes, BIRsp, completions, read starts, read done and the read path's pool read) are set between edges into the port registers, so several can land on one edge. The FIFO takes a fabric write at an edge only if one of its slots was free before that edge, as the registered ``fab_wr_ready`` allows.

A read must return every write accepted no later than the edge at which its start is registered. A write taken into the FIFO at that same edge therefore counts as earlier, as in the RTL, which holds the read on it.

The timing follows the unit contract. The match decision, the hold decision for the registered start, the retire of the registered completion and the pick of the memory writer are all taken from the state at the start of the cycle. A head is in its first match cycle when it was not in the match stage and stalled in the cycle before, which is the RTL's ``head_stalled_q`` low. The memory writer samples the macros at the edge after its pick register loads, and the pool port register follows at that edge.

Read hold
---------

Both models hold a read start on the youngest write of its line accepted before it, in this order:

1. the write in the second slot of the ingress FIFO;
2. the write at the head of the match stage;
3. the line's live tail entry.

A read held on the second slot moves to the head at the edge the head leaves. A read held on the head takes the entry that the head is allocated to, or in the ECO revision the entry it merges into. When the entry named by a read's hold index retires with a successor, the hold index becomes the successor. A read stalls no write while it is held. In the pipeline model a start registered in the head's first match cycle stalls the head for that one cycle (DR-5) and is held on the head, as in the RTL. The message model takes each message whole, so it has no first cycle and holds the start on the head whenever there is one.

Switches
--------

Each fix is a constant at the top of the pipeline or message model (1 is on, which is the RTL).

============================ ============================================================
Constant                     Rule
============================ ============================================================
``ECO``                      merge of a partial write into a waiting or queued tail of its host (0 in the base revision)
``RETIRE_EXCLUDE``           an entry whose completion is taken in the match cycle does not match (DR-2)
``STAGING_SKIP``             the memory writer never picks the entry in write staging (DR-3)
``RELEASE_SNOOPED``          a chained entry with an empty mask becomes snooped at its release, not at allocation (DR-4)
``START_MATCH``              the head stalls for a same-line start registered in its first match cycle (DR-5)
``HOLD_LIVE``                a read start that hits a live write entry is held on the line's tail
``HOLD_HEAD``                a read start of the head's line is held on the head
``HOLD_SECOND``              a read start of the second slot's line is held on that write
``HOLD_FIRST_CYCLE``         the head hold also applies in the head's first match cycle (pipeline model only)
``HOLD_YOUNGEST``            the holds are tried youngest first (0 tries the live tail first, then the head, then the second slot)
``HOLD_FOLLOWS_CHAIN``       a hold moves to the successor when its entry retires with one
``HOLD_ON_TARGET``           a read held on a head that merges is held on the merge target (pipeline model only)
``READ_FROM_PICK``           the macros are read at the edge that loads the pick register (0 in the RTL)
``MERGE_SNOOPED``            a partial write also merges into a SNOOPED tail (0 in the RTL, pipeline model only)
============================ ============================================================

Rules settled in the models
---------------------------

The plan leaves the following open. The models use these rules, and the RTL follows them.

1. A held read stays held while its line has a chain. When the entry named by a read's hold index retires and has a successor, the hold index becomes that successor at the same edge, and the hold falls only when an entry without a successor retires. Without this, a write chained after the read started is snooped while the read is in flight and the reading host caches the older line (case ``held_read_chain``).
2. The read path takes the pool data of a read no earlier than the edge after its read entry is written, and for a held read only after ``rdp_hold`` has fallen. Data taken earlier is discarded.
3. In the ECO revision, a read held on the head is held on the merge target when the head merges.
4. The successor link that the retire uses is the one registered before the cycle. A full write chained onto the tail in the cycle of its completion is therefore not released, which is why the DR-2 exclusion is needed.
5. A read start in the cycle in which the line's only live entry takes its completion is not held, because that write is already in the pool.
6. With the pick register in the read path, no entry in write staging can be read at the edge of its macro write, so the DR-3 skip is margin. It becomes necessary if the macros are read from the pick itself, and must stay in the RTL.
7. A read is held on the youngest write of its line accepted before its start. A hold on an older write can release the read before a younger partial write, which stalls instead of chaining, reaches the pool (case ``hold_order``). A write in the second slot is accepted, so it must be held on as well (cases ``second_slot`` and ``read_own_write``).
8. A start registered in the head's first match cycle is held on the head, so the head's write comes before the read. If it is left unheld, the head waits for the read, which then misses a write accepted at its start edge (case ``start_same_cycle``). With that hold in place the one-cycle DR-5 stall is not needed for correctness (run ``pipeline_reads_no_start_stall``), and it stays in the RTL as margin.
9. A write that stalls behind a live entry of its line while a read is held on that entry waits for the read once the hold falls, because the read is then valid and not held. The wait ends with ``rdp_done`` and the read already includes every write accepted before it, so no order is lost. The check that a write never waits for a younger read counts every read that was valid when the write entered the match stage, held or not.

Results
-------

Run with Rumur 2025.02.02, 4 threads, by ``make model`` at commit bab981f with its ECO
counterexample cases added, one run at a time. Times are the verifier's own, compilation
excluded, and include the liveness proof of the message model. The whole target,
counterexample runs and compilation included, took 11 minutes.

=================================== ================================= ============ ==========
Run                                 Configuration                     States       Time (s)
=================================== ================================= ============ ==========
``messages_base``                   2 writes, 2 reads                 1,284,868    31
``messages_eco``                    ``ECO=1``                         1,366,966    35
``pipeline_base``                   3 writes, 1 read                  6,290,785    45
``pipeline_eco``                    ``ECO=1``                         6,746,603    65
``pipeline_eco_no_skip``            ``ECO=1 STAGING_SKIP=0``          6,573,141    65
``pipeline_eco_early_read``         ``ECO=1 READ_FROM_PICK=1``        5,967,429    56
``pipeline_reads``                  2 writes, 2 reads                 1,113,597    10
``pipeline_reads_no_start_stall``   ``START_MATCH=0``                 1,092,933    10
``pipeline_eco_reads``              ``ECO=1``, 2 writes, 2 reads      1,138,615    14
=================================== ================================= ============ ==========

The message model with 3 writes did not finish within 120 s (22.7 million states), so it runs with 2. The pipeline model with 3 writes and 2 reads did not finish within 280 s (33.9 million states), so it runs as two configurations, one with 3 writes and 1 read and one with 2 writes and 2 reads.

Counterexamples
---------------

Each run below switches one fix off and must end in the recorded error. Its trace is in ``tests/cases`` under the case name. The pipeline cases use 2 writes and 2 reads (``MAX_WRITES=2 MAX_READS=2``) unless the table gives another size.

.. list-table::
   :header-rows: 1

   * - Case
     - Switch
     - Error
     - Fix
   * - ``retire_race``
     - ``RETIRE_EXCLUDE=0``, 3 writes, 1 read
     - waiting entry without a live predecessor
     - exclusion of the retiring entry (DR-2)
   * - ``staging_read_race``
     - ``ECO=1 STAGING_SKIP=0 READ_FROM_PICK=1``, 3 writes, 1 read
     - memory writer reads a word before its macro write
     - skip of the staged entry (DR-3)
   * - ``chained_empty_mask``
     - ``RELEASE_SNOOPED=0``, 3 writes, 1 read
     - successor not waiting when its predecessor retires
     - snooped at release (DR-4)
   * - ``start_same_cycle``
     - ``HOLD_FIRST_CYCLE=0``
     - read misses a write accepted at its start edge
     - hold on the head in its first match cycle
   * - ``read_after_write``
     - ``HOLD_LIVE=0``
     - read misses a write that was still live
     - hold on the line's tail
   * - ``read_overtake``
     - ``HOLD_HEAD=0``
     - read misses the write at the head
     - hold on the head
   * - ``second_slot``
     - ``HOLD_SECOND=0``
     - read misses the write in the second slot
     - hold on the second slot
   * - ``hold_order``
     - ``HOLD_YOUNGEST=0``
     - read released by the tail before a younger partial write reaches the pool
     - youngest write first
   * - ``held_read_chain``
     - ``HOLD_FOLLOWS_CHAIN=0`` in the message model
     - host caches an older line after a snoop
     - rule 1 above
   * - ``read_own_write``
     - ``HOLD_SECOND=0`` in the message model
     - host reads data older than its own write
     - hold on the second slot
   * - ``merge_snooped``
     - ``ECO=1 MERGE_SNOOPED=1``, 3 writes, 1 read
     - an idle line's pool data lacks a merged byte
     - merge only into a WAITING or QUEUED tail
   * - ``merge_hold``
     - ``ECO=1 HOLD_ON_TARGET=0``, 3 writes, 1 read
     - read misses an earlier write
     - hold of a merging head on the merge target

In ``staging_read_race`` the shortest failure is a write from host 1 to line 1, whose mask is empty, so the entry is snooped at allocation and picked in the next cycle, one edge before its word is written. The merge of DR-3 fails the same way one cycle later.

In ``chained_empty_mask`` the shortest failure is a successor that is not waiting when its predecessor retires. The same fault, seen later, sends the chained entry with an empty mask before its predecessor's completion, so its pool write arrives out of accept order.

In ``read_own_write`` host 0 sends a partial write and host 2 sends a partial write to the other byte, which waits in the second slot. Host 2 then reads the line. The read is held on the head, follows it into entry 0 and is released when entry 0 retires, while host 2's write is still stalled behind it. The read path returns the line without host 2's byte. The engine never snoops the source host, so nothing would later remove that copy. The pipeline case ``second_slot`` shows the same fault with the two writes on different lines. There the write in the second slot reaches the head after the read is registered, stalls for the unheld read and lets it return the older data.

In ``merge_snooped`` a partial write merges into a SNOOPED tail in the cycle in which the memory writer picks it. The macros are read at the edge at which the merge write lands, so the pool write leaves without the merged byte, and the line goes idle with the pool one byte behind.

In ``merge_hold`` a read held on the head stays on the free entry's index when the head merges. Another line is then allocated to that entry and retires first, which releases the read while the merge target, with the merged byte, has not reached the pool.

This case and ``chained_empty_mask`` run on one thread. With more, the first error found can be another form of the same fault, such as another host's read missing the same write, or a successor that is not waiting when its predecessor retires.

What the models leave out
-------------------------

- the ageing of picker entries and the ready drop that it causes (DR-6), since no entry can wait 16 cycles at this size;
- ``CTRL.EN`` and the reset of the ready register;
- credit depths above one (one BISnp credit per host and one pool credit);
- the region table, which is fixed (line 0 shared by both hosts, line 1 by host 1);
- parity, poison and the stale byte enables of DR-1 (a buffer word is undefined once its entry retires, so any read of an unwritten byte is an error instead);
- resets, the management port and the counters;
- round robin in the snoop pickers, which take the lowest pending index after the new entry (the memory writer may take any snooped entry);
- more than 3 writes in a run, and 2 reads in the pipeline model only with 2 writes;
- in the message model, more than one line, the one-cycle DR-5 stall and the wire delays of the pipeline (each message is taken whole).
