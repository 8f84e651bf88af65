Design review
=============

The plan was reviewed by working concrete cases through it: ordinary traffic,
limits, resets and mode changes, the area and pin counts against the floorplan,
and the timing, clock and power budgets. Each row gives the failing case, its
severity, the fix or the reason for none, and the test or run that covers it.
DR-14 to DR-18 came from a second review of the plan. DR-19 to DR-27 were found by
the project itself, while the specification was written, by the models and by
sign-off and the layout runs. DR-28 to DR-35 came from a review of the functional
ECO, which found no case of wrong pool data, lost write, reordering or deadlock. A test is a run of the testbench, ``make model`` runs the Murphi models,
and a record is one of the run records in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Entry 5 retires after a full write, so its ``u_be`` word is all ones. A
       partial write with enables 0xFF reuses entry 5. With ``u_be`` masked by
       the new enables, 56 old enables survive, and the pool gets 56 old bytes
       under the new address with good parity and no poison.
     - high
     - ``u_be`` is written in full at allocation. Data and parity keep the enable
       mask, and parity is checked only on enabled bytes, since bytes never
       written hold random data.
     - ``test=order`` (every entry reused for a full and then a partial write)
   * - DR-2
     - The tail of line A has its completion taken in the cycle in which a full
       write to A is matched. The write chains onto the tail, which is freed at
       the next edge with no successor recorded. The write never snoops or
       retires, and the next partial write to A blocks the ingress for good.
     - high
     - An entry whose completion is taken in the match cycle does not match.
     - ``test=chain`` (the completion race), ``make model`` (``retire_race``)
   * - DR-3
     - ECO revision. Tail T of line A, from host 2 with an empty mask, waits on
       P. P retires at edge *r*, and a partial write from host 2 merges into T
       in cycle *r*. T is snooped at *r* + 1, and a read of its word could
       precede the merge write, so the pool would get T without the new bytes.
     - high
     - The memory writer never picks the entry in write staging. Its pick
       register also puts the read two edges after the pick, so the merge write
       lands first even without the skip, which stays as a second guard.
     - ``make model`` (``staging_read_race``, merge on), ECO ``test=chain``
       (completion at the merge cycle)
   * - DR-4
     - Host 1, the only sharer, writes two full lines to X. Both masks are empty,
       and the second waits on the first. Snooped at allocation, the second can
       reach the pool first when pool credit is short. Left waiting, nothing
       ever marks it snooped.
     - medium
     - An entry is snooped when it is free to snoop and its mask is empty, at
       allocation if it does not wait and at its release if it does.
     - ``test=order`` (pool credit withheld), ``make model``
       (``chained_empty_mask``)
   * - DR-5
     - A read start of X is sampled at edge 40 and reaches its read entry at
       edge 41. A write to X matched in cycle 40 finds no read entry, is
       allocated and reaches the pool while the read is in flight.
     - medium
     - The match also compares the read start registered at the same edge. The
       write stalls for that cycle, and the read is held on it.
     - ``test=read``, ``make model`` (``start_same_cycle``)
   * - DR-6
     - Sixteen lines written twice by host 0, every host sharing, then a stream
       of new lines. Oldest-first picking pushes accept to BISnp to about 19
       cycles, and new-first picking starves the released successors.
     - medium
     - Each picker takes the entry allocated in the previous cycle first and the
       rest in round-robin order, with ageing as changed by DR-17.
     - ``test=picker``
   * - DR-7
     - ECO revision. Host 2 sends full write F and then partial write Q to an
       idle line on consecutive edges. Q is matched before any BISnp of F has
       left, but a merge only into a waiting tail makes Q stall.
     - medium
     - Every entry of the base revision keeps the ISSUED state, readable over
       AHB, and the ECO merges into a tail that is WAITING or QUEUED.
     - ``make model`` (merge into a queued tail), ECO ``test=chain`` (write 1
       to 4 edges after its tail), ``test=regs`` (ISSUED in the
       debug window)
   * - DR-8
     - The pool returns credits in the cycles after ``rst_n`` rises, while the
       reset synchronizer still holds the core. The pulses are lost, and with
       too few credits no pool write ever leaves. Host credits fail the same way.
     - high
     - Each credit counter resets to its receiver's depth, receivers return
       credits only for freed slots, and the read path is released no earlier
       than ``rst_n``.
     - ``test=core_reset``
   * - DR-9
     - With a synchronizer on ``hresetn``, a write in the first cycle after the
       reset is lost. Holding ``ahb_hreadyout`` low in reset breaks AHB-Lite.
     - medium
     - The AHB slave and the ``hclk`` side of the bridge take ``hresetn``
       directly as a synchronous reset, and ``ahb_hreadyout`` is high with OKAY
       during reset.
     - ``test=mgmt_reset``
   * - DR-10
     - With the address reads in the snoop units, 2,944 address bits run east
       above the macros in a band of about 1,200 tracks. Beside the entries they
       cost about 15,800 cells and fill the west third to 80%.
     - high
     - The address reads stand in a tracker band about 80 um wide. Only the
       indices go north and the addresses come back, and the macros move east.
     - record ``signoff_fixes_48`` (congestion map)
   * - DR-11
     - A hand-built trunk leaves about 93 clock gates unbalanced, and a 135 um
       trunk on top of about 300 ps of tree passes 350 ps of insertion. Port
       registers on gated leaves widen the port window.
     - high
     - The tree builder builds the whole tree from the pin, a hand trunk is used
       only if insertion is missed, and port registers stay on ungated leaves.
     - record ``route_repair_48`` (insertion and skew), sign-off's clocks check
   * - DR-12
     - About 10,700 scan flip-flops, the comparators and the address reads give
       about 7,500 um2. A core of 162 x 108 um would start at 56%.
     - medium
     - The outline is derived from the synthesis at the chosen entry count.
     - record ``outline_48``, floorplan check in CI
   * - DR-13
     - The ECO needs a host check per entry, the tail index encoder and the
       decision changes, about 250 to 330 gates. Free sites only near the staging
       registers add 15 to 90 ps to the one-cycle loop.
     - medium
     - About 10% free sites in the rows where the match decision meets the write
       staging, and the ECO budgeted against the 400 moved cells.
     - floorplan check in CI (ECO rows), record ``outline_48``
   * - DR-14
     - Hosts 0, 1 and 2 share line L, and host 0 writes L. Host 1 answers its
       BISnp in cycle 10 and host 2 in cycle 40. Host 1 reads L in cycle 12.
       The read is not compared with live writes, returns the old line, and host
       1 keeps it without another snoop.
     - high
     - A read start is compared with the live write entries, and a hit holds the
       read through ``rdp_hold``, as refined by DR-19 and DR-24.
     - ``test=read``, ``make model`` (``read_after_write``)
   * - DR-15
     - Read 0 of L is in flight when a write to L stalls. Read 1 of L starts
       before read 0 is done, read 2 before read 1, and so on, as when hosts poll
       a flag. The write and every write behind it wait for ever.
     - high
     - A read stalls no write while it is held. A start of the line of a write
       that has been stalled since the previous cycle is held on that write.
     - ``test=read`` (overlapping reads), ``make model`` (``read_overtake``)
   * - DR-16
     - ``hresetn`` falls in the setup window of the edge that loads a sharer-mask
       write into the bridge. The request flip-flop loads 1 while some data
       flip-flops load 0, and the core writes a damaged mask, so a host is no
       longer snooped.
     - medium
     - The bridge holds address, data and write flag in registers without reset
       and raises its request one ``hclk`` edge after they load. Simulation
       cannot show the partial load, so the structure is the cover.
     - ``test=mgmt_reset`` (reset cutting a write at many points), sign-off's
       clock-domain crossing check
   * - DR-17
     - Host 3 always has credits. Sixteen chained writes are released one a cycle
       while a new write a cycle also needs host 3. The released ones age and
       stall the match stage for about 16 cycles, and a write accepted then
       reaches host 3 after about 19 cycles.
     - medium
     - An aged picker lowers ``fab_wr_ready`` instead of stalling the match stage.
       Lines in the FIFO go on and meet the bound.
     - ``test=picker``
   * - DR-18
     - The read path leaves reset with ``rst_n`` and reports a read of L at the
       first edge. The core is still held by its synchronizer and drops the
       start, and a later write to L proceeds past the pending read.
     - medium
     - The read path sends its first start no earlier than the third ``clk`` edge
       after ``rst_n`` rises.
     - ``test=core_reset`` (a start at exactly that edge)
   * - DR-19
     - Host 1 writes full line L, shared by hosts 1 and 2, and the write waits in
       the second FIFO slot behind a stalled head. Host 1 then reads L. No entry
       holds L, so the read is not held and returns the old line, and no BISnp
       invalidates the source host's copy. A hold on the head or on an older
       entry of L fails the same way.
     - high
     - A start is held on the youngest write of its line accepted before it: the
       second FIFO slot, then the head, then the live tail. The hold moves with
       that write to the head and to its entry.
     - ``test=read``, ``test=random`` (each hold checked against the writes
       accepted before the start)
   * - DR-20
     - The release rule of DR-18 has no margin. ``rst_n`` rises inside the
       recovery window of the synchronizer's first flip-flop, which resolves to
       0. The core leaves reset one edge later, and a start at the third edge is
       lost.
     - medium
     - ``rst_n`` is released in step with ``clk`` and meets the synchronizer's
       recovery time. Otherwise the read path waits one edge more.
     - ``test=core_reset``
   * - DR-21
     - ``rst_n`` is low for three ``clk`` cycles while an AHB write waits for the
       core. The ``hclk`` side never sees the reset, and the core's request
       synchronizer comes out of reset with the request still high, so the write
       is performed after the reset.
     - low
     - The core side keeps its core-up flag low for 32 ``clk`` cycles after the
       reset synchronizer releases. The ``hclk`` side sees the reset in that time
       and withdraws the request. No reset needs a minimum width.
     - ``test=core_reset`` (reset during an access)
   * - DR-22
     - The entry address registers and the write staging sit behind clock gates
       enabled by the allocation. The gate's enable is due about 85 ps before a
       flip-flop's data, more than the loop's LVT margin of about 20 ps.
     - medium
     - The gates open on a valid head (and, for an entry, on the lowest free
       entry), known at the start of the cycle. A free entry's address is then
       undefined in the debug window.
     - records ``outline_48`` and ``route_repair_48`` (setup met at SS)
   * - DR-23
     - Over the macro array only M6 runs east-west below the power layers, 937
       tracks in 60 um. The 640 read bits and about 580 write bits together need
       130% of it.
     - medium
     - Read data alone crosses the macros, and the write buses reach the staging
       along the bands north and south of the array.
     - record ``signoff_fixes_48`` (congestion map of the macro channels)
   * - DR-24
     - A read of L is held on entry E. A full write to L is accepted after the
       start and chains onto E. E retires and releases the read, and the new
       write's BISnp reaches the reading host before the read's data, which the
       host then caches over the invalidation (``held_read_chain``).
     - high
     - When the entry a read is held on retires with a successor, the hold moves
       to the successor. ``rdp_hold`` falls after the line's last live write.
     - ``make model`` (``held_read_chain``), ``test=random``
   * - DR-25
     - Synthesis built the scan bypass of the reset synchronizer as a multiplexer
       with a redundant term that case analysis on ``scan_mode`` does not remove,
       so ``rst_n`` stayed in the cone of every core flip-flop in ``func``. Found
       by sign-off's crossings check on the first routed layout.
     - medium
     - The bypass is one AND-OR kit cell in the RTL, which the layout stages leave
       as it is.
     - sign-off's clock-domain crossing check
   * - DR-26
     - The first placement of the frozen candidate missed setup at SS by
       62.26 ps, with 310 of its 315 failing endpoints in the tracker and every
       one of them starting at the ingress read pointer. Its select between the
       two FIFO slots and the buffering of the select took about 150 ps ahead of
       the address fan-out.
     - medium
     - The head's address and host are registers of their own, loaded when the
       head changes, and the second slot's address is that of the last line
       pushed. The slots keep only data and byte enables.
     - record ``freeze_48`` (placed WNS at SS), every testbench run, the
       equivalence check of the placed netlist
   * - DR-27
     - The M5 to M8 via stacks of the macro power grid took M6 pads 0.678 um
       tall, over the 0.64 um limit on M6 vertical width, at 810 crossings over
       the macros. Found by sign-off's DRC check on the first routed layout.
     - low
     - The M8 straps of the macro grid are 0.6 um wide.
     - record ``m6_width_48``, sign-off's DRC check
   * - DR-28
     - ECO revision. ``CTRL.PAR_INJECT`` is 1. Partial write T (byte 0) is
       allocated and takes the injection, and partial write P from the same host
       (byte 0) merges into T. If the merge applied the staged inject flag, P's
       byte would be inverted too while the bit stayed pending, and the next
       allocated line would also be poisoned. The interface did not say either
       way.
     - medium
     - Only an allocation takes and clears the injection. A merge writes true
       parity, so a merge that rewrites every injected enabled byte clears the
       poison.
     - ECO ``test=chain`` (parity inject with a merge)
   * - DR-29
     - ECO revision. Full write T from host 0 chains behind a SENT entry, and
       partial write P from host 0 merges into T. P has no BISnp within 5 cycles,
       and ``POOL_WRITES``, ``LINES_RETIRED`` and ``BISNP_SENT`` each read one
       less than in the base revision, against the interface's promise that
       every write sends its own BISnps.
     - medium
     - A merged write has no entry, BISnp, pool write or completion of its own,
       the bound of 5 cycles applies to allocated writes, and at idle
       ``LINES_ACCEPTED`` less ``LINES_RETIRED`` is the number of merges. A merge
       counter would take 32 flip-flops and is not added.
     - reference model self-test (a merged write adds no snoop), ECO
       ``test=chain`` (counters of a merged write)
   * - DR-30
     - ECO revision. Tail T of L waits with mask {1}. Software adds host 3 to
       L's region, and partial write P from T's host merges into T after the
       change. Host 3 never gets a BISnp for L, though the interface says the
       mask is looked up when the write is matched.
     - medium
     - No hardware change: ORing the new mask into the tail or merging only on
       equal masks costs about 400 to 500 gates. The interface states that a
       merged write takes the tail's mask and that software waits for
       ``STATUS.IDLE`` before relying on a region change.
     - none in hardware, the rule stands in the interface, ECO ``test=chain``
       (the tail keeps its mask over a region change)
   * - DR-31
     - ECO revision. A read start of L is held on QUEUED tail T, and partial
       write P, accepted after the start, merges into T. The read returns P's
       bytes, and a read held on a head that merges had no rule in the
       interface.
     - medium
     - A read held on the head is held on the merge target from the edge after
       the decision, and a read held on an entry returns the bytes of every
       write merged into it. Blocking the merge while a held read hits the line
       was not taken, because the returned data is newer, never older.
     - ``make model`` (``pipeline_eco_reads``, ``messages_eco``), reference model
       self-test (hold moves to the merge target), ECO ``test=chain`` (reads
       beside merges)
   * - DR-32
     - The ECO was estimated at 150 gates and then at 250 to 330. The host
       compare, state decode and hit AND per entry, the OR, the encoder and the
       64 ``u_be`` mask gates come to about 460 to 500 cells, and about 340 of
       them must sit in the tracker band, where no free sites were reserved.
     - medium
     - The figure is restated from the ECO synthesis, with one flip-flop, and
       the moved-cell count is recorded against the limit of 400.
     - ECO synthesis (record ``eco_synth``), the ECO layout's moved-cell count
   * - DR-33
     - If the allocation is written as "no merge and ...", its 20-level path
       grows by two levels to about 760 ps, 8 ps short on LVT. With the merge
       logic in the ECO rows the new pop path crosses the band twice and needs
       about 800 ps.
     - medium
     - The allocation keeps the base expression, only the pop, staging and hold
       target take the merge, and the candidate bits, the OR and the encoder
       stand in the tracker band.
     - ECO synthesis (record ``eco_synth``, layout estimate of the match loop),
       the ECO layout's timing at SS
   * - DR-34
     - ECO revision. T is allocated QUEUED in cycle 0 and its BISnp is on the
       port in cycle 3, when partial write P merges. The plan said no BISnp had
       left and that the merge lands before any BIRsp can be taken, but the
       BIRsp sampled at edge 4 clears its bit at edge 5, the edge of the merge
       write.
     - low
     - The rule reads the state register, so the cycle of the first BISnp is
       inside the window. The merged bytes land at *k* + 2 and the earliest
       read is at *k* + 4. The DR-3 skip is stated as a second guard.
     - ``make model`` (``pipeline_eco``, ``messages_eco``), ECO ``test=chain``
       (first BISnp on the port in the merge cycle)
   * - DR-35
     - ECO revision. All 48 entries are valid, and a partial write from host 0
       hits its line's QUEUED tail from host 0. The decision list still says it
       stalls (decision 2) and would also stall for want of a free entry
       (decision 3).
     - low
     - Decision 2 merges first in the ECO revision, with or without a free
       entry, and a merge counts in neither ``LINE_STALL_CYCLES`` nor
       ``FULL_STALL_CYCLES``.
     - reference model self-test (merge needs no free entry), ECO
       ``test=chain`` (merge with every entry in use)
