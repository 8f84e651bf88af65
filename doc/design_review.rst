Design review
=============

The plan was reviewed by working concrete cases through it: ordinary traffic,
limits, resets and mode changes, the area and pin counts against the floorplan,
and the timing, clock and power budgets. Each row gives the failing case, its
severity, the fix or the reason for none, and the test or run that covers it.
DR-14 to DR-18 came from a second review of the plan, and DR-19 to DR-23 from
working cases through the specification while it was written. The tests are runs
of the testbench, ``make model`` runs the Murphi models, and the records are those
in ``runs/``.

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
     - ``test=partial_stall`` (one entry reused for a full then a partial write),
       ``test=random`` on the netlist from random macro contents
   * - DR-2
     - The tail of line A has its completion taken in the cycle in which a full
       write to A is matched. The write chains onto the tail, which is freed at
       the next edge with no successor recorded. The write never snoops or
       retires, and the next partial write to A blocks the ingress for good.
     - high
     - An entry whose completion is taken in the match cycle does not match.
     - ``test=retire_race``, Murphi pipeline model
   * - DR-3
     - ECO revision. Tail T of line A, from host 2 with an empty mask, waits on
       P. P retires at edge *r*, and a partial write from host 2 merges into T
       in cycle *r*. T is snooped at *r* + 1, and a read of its word could
       precede the merge write, so the pool would get T without the new bytes.
     - high
     - The memory writer never picks the entry in write staging. Its pick
       register also puts the read two edges after the pick, so the merge write
       lands first even without the skip, which stays as a second guard.
     - Murphi pipeline model with the merge on, ``test=partial_stall`` on the
       ECO revision
   * - DR-4
     - Host 1, the only sharer, writes two full lines to X. Both masks are empty,
       and the second waits on the first. Snooped at allocation, the second can
       reach the pool first when pool credit is short. Left waiting, nothing
       ever marks it snooped.
     - medium
     - An entry is snooped when it is free to snoop and its mask is empty, at
       allocation if it does not wait and at its release if it does.
     - ``test=chains`` with pool credit withheld, Murphi pipeline model
   * - DR-5
     - A read start of X is sampled at edge 40 and reaches its read entry at
       edge 41. A write to X matched in cycle 40 finds no read entry, is
       allocated and reaches the pool while the read is in flight.
     - medium
     - The match also compares the read start registered at the same edge.
     - ``test=read_stall``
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
     - ``test=partial_stall`` on both revisions (Q stalls on the base, merges on
       the ECO)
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
     - first synthesis record (cells by unit), first placement record
       (congestion around the tracker)
   * - DR-11
     - A hand-built trunk leaves about 93 clock gates unbalanced, and a 135 um
       trunk on top of about 300 ps of tree passes 350 ps of insertion. Port
       registers on gated leaves widen the port window.
     - high
     - The tree builder builds the whole tree from the pin, a hand trunk is used
       only if insertion is missed, and port registers stay on ungated leaves.
     - clock tree run of the layout flow
   * - DR-12
     - About 10,700 scan flip-flops, the comparators and the address reads give
       about 7,500 um2. A core of 162 x 108 um would start at 56%.
     - medium
     - The outline is derived from the first synthesis, about 169 x 112 um from
       the estimate.
     - first synthesis record, floorplan check in CI
   * - DR-13
     - The ECO needs a host check per entry, the tail index encoder and the
       decision changes, about 250 to 330 gates. Free sites only near the staging
       registers add 15 to 90 ps to the one-cycle loop.
     - medium
     - About 10% free sites in the rows where the match decision meets the write
       staging, and the ECO budgeted against the 400 moved cells.
     - first placement record (free sites and match loop timing)
   * - DR-14
     - Hosts 0, 1 and 2 share line L, and host 0 writes L. Host 1 answers its
       BISnp in cycle 10 and host 2 in cycle 40. Host 1 reads L in cycle 12.
       The read is not compared with live writes, returns the old line, and host
       1 keeps it without another snoop.
     - high
     - A read start is compared with the live write entries. A hit holds the read
       on the line's tail through ``rdp_hold`` until that entry retires.
     - ``test=reads``
   * - DR-15
     - Read 0 of L is in flight when a write to L stalls. Read 1 of L starts
       before read 0 is done, read 2 before read 1, and so on, as when hosts poll
       a flag. The write and every write behind it wait for ever.
     - high
     - Held reads never stall writes. A start of the line of a write that has
       been stalled since the previous cycle is held on that write.
     - ``test=reads`` (overlapping reads of one line)
   * - DR-16
     - ``hresetn`` falls in the setup window of the edge that loads a sharer-mask
       write into the bridge. The request flip-flop loads 1 while some data
       flip-flops load 0, and the core writes a damaged mask, so a host is no
       longer snooped.
     - medium
     - The bridge holds address, data and write flag in registers without reset
       and raises its request one ``hclk`` edge after they load. Simulation
       cannot show the partial load, so the structure is the cover.
     - ``test=mgmt_reset`` (reset in mid-write, the region reads back old or new),
       sign-off's clock-domain crossing check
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
       the second FIFO slot behind a head stalled on another line. Host 1 then
       reads L. No entry holds L, so the read is not held and returns the old
       line. Host 1 is the source, so no BISnp ever invalidates its copy. The
       same happens when the write to L is the head in its first cycle, or stands
       behind a live entry of L, whose retirement releases the read first.
     - high
     - Open. Proposed: hold a start on the youngest write to its line accepted
       before it (second FIFO slot, head, live tail, in that order) and move the
       hold to the entry that write is allocated or merged to. This changes the
       tracker and is checked on the pipeline model first.
     - Murphi pipeline model, ``test=reads``
   * - DR-20
     - The release rule of DR-18 has no margin. ``rst_n`` rises just before the
       first edge, inside the recovery window of the synchronizer's first flop,
       which resolves to 0. The core leaves reset at the fourth edge, and a start
       at the third edge, which the rule allows, is lost.
     - medium
     - ``rst_n`` is released in step with ``clk`` and meets the synchronizer's
       recovery time. Otherwise the read path waits for the fourth edge.
     - ``test=core_reset``, the top's recovery check on ``rst_n``
   * - DR-21
     - ``rst_n`` is low for three ``clk`` cycles while an AHB write waits for the
       core. The ``hclk`` side never sees the reset, and the core's request
       synchronizer comes out of reset with the request still high, so the write
       is performed after the reset.
     - low
     - Each reset is held for at least eight ``hclk`` cycles, so the ``hclk`` side
       sees it and withdraws the request.
     - ``test=core_reset`` (reset during an access, the access ends and the
       register holds its reset value)
   * - DR-22
     - The entry address registers and the write staging sit behind clock gates
       enabled by the allocation. The gate's enable setup (about 45 ps at SS) on
       a gate clock about 65 ps ahead of the leaves costs about 85 ps against a
       flip-flop endpoint, more than the loop's LVT margin of about 20 ps.
     - medium
     - The gates take their enables from the lowest free entry and a valid head,
       known at the start of the cycle. The decision drives only valid, state and
       link bits on free-running clocks. The address of a free entry can then
       change, which the debug window allows.
     - first synthesis record, first placement record (match loop timing)
   * - DR-23
     - Over the macro array only M6 runs east-west below the power layers, 937
       tracks in 60 um. The 640 read bits and about 580 write bits together need
       130% of it.
     - medium
     - Read data alone crosses the macros (68%), and the write buses reach the
       staging at the channel mouths along the bands north and south of the
       array.
     - first placement record (congestion map of the macro channels)
