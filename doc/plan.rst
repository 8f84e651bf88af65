Zinderel-SBE design specification
=================================

Zinderel-SBE is the shared-memory write broadcast engine of one memory-pool port
group in a multi-host CXL switch. It takes posted line writes from the switch
fabric, orders them against each other and against reads in flight, invalidates
the hosts that share each line with back-invalidate snoops (BISnp), and writes the
finished line to the memory pool. The switch carries four engines, one per port
group. This document specifies one engine, the block ``sbe``, which is laid out
flat in ASAP7 at 1.0 GHz with ten ``fakeregfile_64x64`` macros.

The block ships in two revisions. The base revision stalls a partial write behind
a pending write to the same line. The ECO revision merges such a write into the
pending entry (see `Functional ECO`_). Ports, protocols, registers and every case
in which requests meet are specified in *Ports, protocols and registers*. Reset
sequencing, credits, clocks and power at the boundary are in *Integration notes*.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Target
   * - Core clock ``clk``
     - 1.0 GHz, met at SS (0.63 V, 100 C) with 5% OCV. Hold met at SS and FF.
       Setup uncertainty 30 ps, hold uncertainty 8 ps.
   * - Management clock ``hclk``
     - 250 MHz, asynchronous to ``clk``
   * - Scan shift
     - 100 MHz on both clocks
   * - Throughput
     - one 64-byte line per ns while entries are free (an x8 port at 64 GT/s)
   * - Accept to BISnp
     - at most 5 cycles for a write that is not stalled and has a credit in hand
   * - Write entries
     - ``WRITE_ENTRIES`` within 48 to 64, set to 48 at the first synthesis
   * - Core clock tree
     - insertion delay at most 350 ps from the pin, skew at most 80 ps
   * - Threshold voltage
     - SLVT at most 32% of cells, LVT unrestricted
   * - Outline
     - 3:2, long east-west, 52% starting utilization, fixed at RTL freeze
   * - Layers
     - signals on M1 to M7, power on M8 and M9
   * - Static IR drop
     - within 3% of the supply on each rail, each macro counted at 2 mW

Port budgets are given by interface in *Ports, protocols and registers*.

Function
--------

Write path
~~~~~~~~~~

A write arrives on the west edge with a valid/ready handshake: a 46-bit line
address (byte address bits 51 to 6), the 3-bit source host, 512 bits of data and
64 byte enables. A write with every byte enable set is a full write, and any other
is a partial write. The line enters a two-entry ingress FIFO, and the oldest line
in the FIFO (the head) is decided on in the match stage.

In the match stage the head address is compared with every valid write entry,
with every valid read entry and with the read start registered at the same edge.
The region table is looked up at the same time. The sharer mask of the line is
the OR of the masks of every valid region whose base and limit (line addresses,
inclusive) contain it. The outstanding mask of the new entry is the sharer mask
less the source host. A line that no region contains has an empty mask and goes
to the pool without snoops.

The match stage makes one of the following decisions, in this order of priority.

1. A hit on a read entry that is valid and not held stalls the head. A match with
   the read start registered at the same edge stalls the head for that one cycle,
   when the head is in its first cycle in the match stage (DR-5). That read is
   held on the head, so the stall does not repeat.
2. A partial write that hits a live write entry stalls until no write entry holds
   its line. In the ECO revision it first merges into the line's tail, with or
   without a free entry, when the merge rule of `Functional ECO`_ holds, and
   stalls only otherwise (DR-35).
3. No free write entry stalls the head.
4. A full write that hits a live write entry is allocated as the new tail of that
   line and waits on the old tail (chaining).
5. Otherwise the write is allocated and is free to snoop.

A write is allocated the lowest free write entry, as given in *Ports, protocols
and registers*, section Pool write and credits. A write entry is live when it is
valid and its pool completion is not being taken in the same cycle. Excluding the
retiring entry keeps a new write from chaining onto an entry that leaves at the
next edge (DR-2). A stalled head blocks every line behind it. Lines enter the
match stage in accept order.

Snoops
~~~~~~

At allocation the entry's index is offered to the snoop unit of each host in its
outstanding mask. Each of the eight snoop units keeps a pending bit for every
entry and picks one entry a cycle while it holds a credit. The entry allocated in
the previous cycle is picked first, and the other pending entries are picked in
round-robin order. The picked index reads the entry's address through the
tracker, and the BISnp leaves from an output register with the entry index as its
tag. The host answers with a BIRsp carrying the same tag, which clears its bit in
the entry's outstanding mask.

A picker that has picked the new entry 16 times in a row while other entries were
pending is aged. While any picker is aged the ingress stops accepting lines. Lines
already in the FIFO go on, and the aged picker drops the condition with its next
round-robin pick. The count and the timing at the ports are given in *Ports,
protocols and registers*, section Status and parameters. The match stage is never
stalled for ageing, so a write that is accepted and not stalled still reaches its
host within the bound of five cycles.

A chained entry waits without snooping. When its predecessor retires it becomes
queued, or snooped at once if its outstanding mask is empty (DR-4), and its
pending bits are set as round-robin candidates.

Pool write
~~~~~~~~~~

An entry is snooped when it is free to snoop and its outstanding mask is empty.
The memory writer picks one snooped entry a cycle in round-robin order, only with
a pool credit in hand and never the entry whose index is in the write staging
register. It picks in every cycle in which such an entry waits and a credit is in
hand, and each pick follows the timing of the table below. It reads the
entry's word from all ten macros, checks the even parity
of every enabled byte and drives the pool write from registers at the east edge.
The pool write carries the line address, the source host, the entry index as its
tag, the data and the byte enables. A parity mismatch on any enabled byte sets
``pool_wr_poison``. A pool completion with the entry's tag retires the entry, and
a successor waiting on it is released at the same edge.

Reads
~~~~~

The read path reports each read of the pool that it starts and each that it
finishes, with a 4-bit id, on the south edge. Both notifications are always taken.
A start allocates read entry ``id``. The read is held on the youngest write of its
line accepted no later than the edge at which the start is sampled, looked for in
this order:

1. the line in the second slot of the ingress FIFO,
2. the head of the ingress FIFO,
3. the line's live tail entry.

A read held on the second slot moves to the head at the edge at which the head
leaves, and a read held on the head moves to the entry that the head is allocated
to. When the entry that a read is held on retires with a successor, the hold moves
to the successor at the same edge (DR-24). The hold falls only after the line's
last live write has retired, so a read can wait for as long as full writes keep
chaining onto its line.

A held read drives ``rdp_hold[id]`` high, and the read path takes its data from the
pool only after the hold falls. A held read does not stall writes, unless the
write is still in the match stage when the hold falls. It then stalls on the read
as in decision 1.

Ordering rules
~~~~~~~~~~~~~~

* Writes to one line reach the pool in accept order. The pool write of a later
  write to a line is sent only after the completion of the earlier one has been
  taken, and the BISnps of a chained write leave only after that completion.
* BISnps to one host for different lines, and pool writes for different lines,
  leave in any order.
* A write that hits a valid read entry that is not held does not reach the pool
  until that read is done.
* A held read is released only after every write to its line accepted before its
  start, and every write chained behind those, has completed at the pool.
* A write to a line accepted after a read of that line was held does not wait for
  the read, except as given in `Reads`_. The order of the read's data and that
  write's BISnp at a host is free at the ports of this block.

Pipeline
~~~~~~~~

Cycles are counted from the edge at which the fabric handshake is sampled (edge 0).
Cycle *k* lies between edge *k* and edge *k* + 1, and a value registered at edge
*k* is seen in cycle *k*. The timing below is for a line that enters an empty FIFO
and is not stalled.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Edge or cycle
     - Action
   * - Edge 0
     - The line enters the ingress FIFO and is the head in cycle 0.
   * - Cycle 0
     - Match stage: address match, region lookup, decision and allocation, all in
       this one cycle, because the next line's match must see this entry.
   * - Edge 1
     - The entry is written (valid, address, host, tail, outstanding mask, state).
       Each host in the outstanding mask registers the new index. The line, its
       byte enables and the parity inject flag move into write staging.
   * - Cycle 1
     - Each snoop unit with a credit picks the new entry.
   * - Edge 2
     - The macros write the entry's word. The pick register loads and the host
       credit is counted down.
   * - Edge 3
     - The BISnp output register loads the address and tag, and the BISnp is on
       the port in cycle 3. Accept to BISnp is three cycles.
   * - Edge 4
     - The entry becomes issued.
   * - BIRsp sampled at edge *b*
     - The host's bit clears at edge *b* + 1, and the entry becomes snooped at
       that edge if it was the last bit.
   * - Snooped from edge *s*
     - The memory writer picks in cycle *s* at the earliest. Its pick register
       loads and the pool credit is counted down at *s* + 1, and the register
       tells the tracker which entry was sent. The entry becomes SENT and the
       macros read at *s* + 2, the read data is captured at *s* + 3 and the pool
       write is on the port in cycle *s* + 4.
   * - Completion sampled at edge *c*
     - The entry retires at *c* + 1 and its index is free in cycle *c* + 1. A
       successor is released at *c* + 1 and reaches the pickers' round-robin
       sets at *c* + 2. At *c* + 1 the reads held on the entry move to the
       successor, or are released if there is none.
   * - Read start sampled at edge *r*
     - The read entry and ``rdp_hold[id]`` are written at *r* + 1.

Entry states
~~~~~~~~~~~~

Every write entry holds a valid bit, the line address, the source host, the
outstanding mask, its state, a tail bit that marks the youngest write to its line,
and the index of its successor with a flag that it has one. The state is readable
over AHB for debug.

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Code
     - State
     - Meaning
   * - 0
     - FREE
     - not in use
   * - 1
     - WAITING
     - chained, waiting for its predecessor to retire
   * - 2
     - QUEUED
     - pending in the snoop units, no BISnp has left yet
   * - 3
     - ISSUED
     - its first BISnp has been on a port, BIRsps are outstanding
   * - 4
     - SNOOPED
     - no BIRsp outstanding, ready for the memory writer
   * - 5
     - SENT
     - picked by the memory writer, waiting for the pool completion

An entry leaves QUEUED for ISSUED at the edge that ends the cycle in which its
first BISnp is on a port. An entry that is free to snoop with an empty
outstanding mask goes straight to SNOOPED.

Throughput
~~~~~~~~~~

The sustained rate is ``WRITE_ENTRIES`` lines over the round trip from accept to
retire, capped at one line a cycle. With 48 entries the round trip must stay
below 48 cycles for one line per ns. The credit loops that this needs are given in
*Integration notes*, section Credits.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Clock
     - Frequency
     - Domain
   * - ``clk``
     - 1.0 GHz
     - ingress, region table, tracker, line buffer, snoop units, memory writer,
       control and status registers, counters, core side of the register bridge
   * - ``hclk``
     - 250 MHz, asynchronous
     - AHB-Lite slave and the ``hclk`` side of the register bridge

``rst_n`` resets the core domain. It is asserted asynchronously and released
through a two-flop reset synchronizer on ``clk``. Every other core flip-flop takes
the synchronized reset synchronously, so that every one of them can be a scan flop
(no ASAP7 scan flop has an asynchronous reset). ``hresetn`` resets the management
domain. AHB releases it on an ``hclk`` edge, so the AHB slave and the ``hclk``
side of the bridge use it directly as a synchronous reset.

The two domains meet only in the register bridge. The ``hclk`` side holds the
address, data and write flag of an access in registers without reset and raises
its request one ``hclk`` edge after they load, so that an asserted ``hresetn``
can cancel a request but never alter it. The request and the acknowledge cross
through two-flop synchronizers in a four-phase handshake. A reset of one domain
alone clears only that domain, and the bridge comes out of either reset with no
request in flight.

The core side of the bridge clears a core-up flag at the first ``clk`` edge after
``rst_n`` falls and keeps it low until 32 ``clk`` cycles after the reset
synchronizer releases the core. The ``hclk`` side reads the flag through a
two-flop synchronizer that ``hresetn`` does not clear. While its copy of the flag
is low, the ``hclk`` side ends every access with ERROR and raises no request, and
it withdraws a request that is waiting for the core. The 32 cycles give the
``hclk`` side time to see a core reset of any length, so no reset needs a minimum
width (DR-21). The outcomes at the ports are given in *Ports, protocols and
registers*, section Resets.

Two timing modes are signed off.

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Mode
     - Clocks
     - Static inputs
   * - ``func``
     - ``clk`` at 1.0 ns, ``hclk`` at 4.0 ns
     - ``scan_en`` = 0, ``scan_mode`` = 0
   * - ``shift``
     - both clocks at 10 ns
     - ``scan_en`` = 1 at the scan flip-flops and 0 at the clock gates, ``scan_mode`` = 1

Units
-----

The engine is one RTL hierarchy under ``sbe``, one module per file.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Unit
     - Module
     - Contents
   * - Ingress
     - ``sbe_ingress``
     - two-entry FIFO, ``fab_wr_ready`` from a register
   * - Region table
     - ``sbe_region_table``
     - eight regions of base, limit and sharer mask, looked up in the match stage
   * - Ordering tracker
     - ``sbe_tracker``
     - write entries and 16 read entries, the line-address match, chaining, read
       stall and hold, free list, retire, the eight 48-to-1 address reads for the
       snoop units
   * - Line buffer
     - ``sbe_linebuf``, ``sbe_linebuf_ram``
     - ten macros behind one wrapper each, write staging, read capture, byte parity
   * - Host snoop unit
     - ``sbe_snoop_unit`` (8 copies)
     - pending bits, picker and ageing, credit counter, BISnp output register,
       BIRsp capture
   * - Memory writer
     - ``sbe_mem_writer``
     - pick of snooped entries, read of the line buffer, parity check, pool write
       under credit, completions
   * - Registers
     - ``sbe_ahb_slave``, ``sbe_reg_bridge``, ``sbe_regs``, ``sbe_counters``
     - AHB-Lite slave on ``hclk``, register bridge, control and status, twelve
       32-bit event counters
   * - Wrappers
     - ``sbe_clock_gate``, ``sbe_sync``, ``sbe_reset_sync``
     - the ASAP7 ICG cell, two-flop synchronizer, reset synchronizer

``WRITE_ENTRIES`` is 48, as derived in `Cell count and outline`_. Entry indices
and tags are 6 bits at any setting, and the line buffer is 64 words deep.

Line buffer
-----------

The ten macros are ASAP7 ``fakeregfile_64x64``: 64 words of 64 bits, one write
and one read port, a write mask bit per data bit, 8.36 x 28.0 um, with 208 signal
pins at a 0.096 um pitch on M4 along the left edge and obstructions on M1 to M4.
Word ``i`` of every macro belongs to write entry ``i``. A read is synchronous,
and its data is valid 218 ps after the clock edge in the typical-only Liberty, so
figures that rest on the macro are estimates.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Macros
     - Word contents
     - Write mask bit ``8j+k``
   * - ``u_data0`` to ``u_data7``
     - bytes ``8m`` to ``8m+7`` of the line in macro ``m``
     - byte enable ``8m+j``
   * - ``u_be``
     - the 64 byte enables
     - all ones
   * - ``u_parity``
     - bit ``b`` is the even parity of byte ``b``
     - bit ``b`` takes byte enable ``b``

``u_be`` is written in full at allocation, so that no enable of the word's
previous line survives (DR-1). Bytes that are not enabled keep stale data and
parity, so the parity check and the pool write look only at enabled bytes.
``CTRL.PAR_INJECT`` inverts the parity of every byte of the next line allocated,
so that the check and the poison path can be tested from the ports.

The memory writer never picks the entry in write staging, and its pick register
adds one edge before the read, so a word is never read at the edge at which it is
written. The write lands two edges after the decision and the read two edges
after the pick.

Sizes and margins
-----------------

The cell counts and the outline below come from synthesis and the floorplan. The
channel, match loop, clock and power figures are estimates from the ASAP7
libraries at SS and the unit contents, and the run records give the measured
figures.

Cell count and outline
~~~~~~~~~~~~~~~~~~~~~~

The estimate before synthesis was about 51,000 cells at 64 write entries, about
10,700 of them flip-flops. The first synthesis gave more, almost all of it in the
tracker.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Synthesis
     - Cells
     - Registers
     - Tracker cells
   * - first, ``WRITE_ENTRIES`` = 64
     - 65,002
     - not recorded
     - 41,752
   * - first, ``WRITE_ENTRIES`` = 48
     - 55,283
     - 10,154
     - 32,605
   * - RTL freeze candidate, ``WRITE_ENTRIES`` = 48
     - 54,909
     - 10,202
     - not recorded
   * - RTL freeze, ``WRITE_ENTRIES`` = 48
     - 54,361
     - 10,202
     - 32,343

The accepted range is 48 to 64 entries, for about 52,000 cells. Each entry
costs about 600 cells, so 48 entries is the setting nearest to that figure, and it
was chosen. Fewer entries lower the sustained rate only when the round trip from
accept to retire passes 48 cycles.

The outline was derived from the RTL freeze candidate and holds for the frozen
RTL. Its cells take 8,537 um2 with their scan flip-flops, and the ten macros
2,341 um2. At 52% starting utilization and 3:2 that asks for a core of 177.1 x
118.1 um. The core is placed on the macro grid of 0.432 um in x and 2.16 um in
y, with a margin of 2.16 um to the die edge. The tracker count comes from a
synthesis that keeps the units apart, whose total is 55,190 cells.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Item
     - Size (um)
     - Area (um2)
   * - core
     - 177.984 x 118.80
     - 21,144
   * - die
     - 182.30 x 123.12
     - 22,445

The core starts at 51.4% utilization with a ratio of 1.498. The outline is fixed
at RTL freeze.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit a089eb5, with ``WRITE_ENTRIES`` = 48, a die of
182.304 x 123.12 um (22,445 um2) and a core of 177.984 x 118.80 um
(21,144 um2). A later RTL change needs a reason from a report, a review finding
or a failing test, and is entered in the design review.

The tracker band holds the write and read entries, the FIFO, the comparators and
the address reads. At 48 entries the tracker takes about 4,500 um2 before scan
insertion, in a band about 80 um wide west of the ECO rows.

Pins
~~~~

The block has 1,952 pins, of which ``clk``, ``rst_n``, ``hclk`` and ``hresetn``
are four. Pins on the west and east edges are on M4 and pins on the north and
south edges on M5, both with 0.048 um tracks. At a spacing of three tracks
(0.144 um) every edge has room.

.. list-table::
   :header-rows: 1
   :widths: 14 18 12 20 36

   * - Edge
     - Length (um)
     - Pins
     - Span at 0.144 um
     - Groups
   * - West
     - 118.8
     - 627
     - 90 um (76%)
     - ``fab_``
   * - East
     - 118.8
     - 641
     - 92 um (78%)
     - ``pool_``
   * - North
     - 178.0
     - 488
     - 70 um (40%)
     - ``host_``, 61 pins per host in its own eighth of the west 60% of the
       edge (13 um), host 0 at the west end, near the tracker that supplies the
       snoop addresses
   * - South
     - 178.0
     - 196
     - 28 um (16%)
     - ``rdp_`` (72), ``ahb_`` (86), ``scan_`` (34), and the four clock and reset
       pins at the west end

The short edges carry the wide buses, so the west and east pins use most of their
edge. The pool output registers and the FIFO stand against those edges.

Macro channels and routing
~~~~~~~~~~~~~~~~~~~~~~~~~~

The macros stand in two rows of five columns. Each column is placed R0, with its
pin edge facing the north-south channel to its west, and the westmost column faces
the tracker band. The columns stand 15.984 um apart, which leaves channels of
7.62 um. From the die origin the array spans x = 96.8 to 169.1 um, and the two
rows, 10.9 um apart, span y = 28.1 to 95.0 um.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Route
     - Tracks
     - Wires
     - Use
   * - one channel, north-south on M3, M5 and M7 (7.6 um)
     - 489
     - 143
     - 29%
   * - over the array, east-west on M6 (67 um)
     - 1,044
     - 640
     - 61%
   * - north band, east-west on M4 and M6 (26 um)
     - 947
     - 530
     - 56%
   * - south band, east-west on M4 and M6 (26 um)
     - 947
     - 320
     - 34%

Each macro sends about 143 wires along its channel to the channel mouth: 64 write
data, 8 byte enables that fan out to the 64 mask pins beside the macro, 64 read
data and the shared address and enable lines. Write staging and read capture are
placed in the channel mouths. Read data crosses the array to the east on M6 over
the macros. The write buses reach the staging from the west
along the bands north and south of the array, because M6 over the macros cannot
carry both (DR-23). The north band also carries the index and address of the
snoop units of hosts 4 to 7, which stand above the array.

Match loop
~~~~~~~~~~

The match and allocation close in one cycle. The budget below starts from the
period and takes the full skew limit, which is pessimistic for registers within
about 90 um of each other. Clock-to-q and setup are those of ``SDFHx1`` (LVT) at
SS with 20 ps slews.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - period
     - 1000
   * - setup uncertainty
     - -30
   * - skew limit
     - -80
   * - setup
     - -24
   * - left for clock-to-q and logic before the 5% derate
     - 866
   * - after the derate
     - 825
   * - clock-to-q at 2.9 fF
     - -73
   * - left for logic and wire
     - 752

The critical path runs from the head address register through the address
fan-out to 64 comparators (48 write and 16 read entries), the 46-bit reduction,
the hit reduction, the decision and the allocation fan-out into the entries. The
head's address and host are held in registers of their own, loaded whenever the
head changes, with the address of the last line pushed as the second slot's
(DR-26). A select between the two slots by the read pointer cost about 150 ps
with its buffering, and left the first placement 62 ps short.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Gate levels
   * - fan-out of 46 bits to 64 comparators
     - 3
   * - compare
     - 1
   * - 46-bit AND
     - 4
   * - qualify with valid, retire and hold
     - 1
   * - 48-way OR of write hits (read hits in parallel)
     - 5
   * - decision
     - 2
   * - allocation fan-out and entry update
     - 4
   * - total
     - 20

At about 30 ps a level for LVT at SS, and about 100 ps of wire across the band,
the loop needs about 700 ps and leaves about 50 ps. SLVT on the cone, about 15%
faster, leaves about 140 ps. The loop therefore closes only if it is kept flat,
ends at flip-flops and takes SLVT where synthesis needs it. The clock gates of the
entry address registers and of write staging must not take their enables from
the decision, because a gate's enable is due about 85 ps before a flip-flop's data
(45 ps of gate setup against 24 ps, on a gate clock about 65 ps earlier than the
leaves). The gate of an entry's address register therefore opens whenever the
head is valid and the entry is the lowest free one, and the write staging gates
open whenever the head is valid. Both are known at the start of the cycle, and
only the valid, state and link bits on free-running clocks take the decision
(DR-22). A free entry's address register can then load a head that is not
allocated to it. The region lookup (two 46-bit magnitude compares per
region and an 8-way OR) runs beside the compare and is about six levels shorter.

Port budgets
~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the registers. The block's share
is the period less the outside budget and the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 25 18 18 39

   * - Interface
     - Outside (ps)
     - Inside (ps)
     - Registers
   * - fabric (west)
     - 400
     - 570
     - FIFO slots and ready register at the pins
   * - pool (east)
     - 450
     - 520
     - pool output and input registers at the pins
   * - host (north)
     - 550
     - 420
     - BISnp output and BIRsp and credit registers below the pins
   * - read path (south)
     - 450
     - 520
     - start, done and hold registers
   * - AHB (south)
     - 2000
     - 1970 of 4000
     - AHB slave

The host outputs are the tightest. After 73 ps of clock-to-q about 350 ps remain
for the wire to the pin, so the BISnp output registers stand under their own pins.
Port registers stay on ungated leaves with load enables, so that their clock
arrival stays within sign-off's port window.

Clock tree
~~~~~~~~~~

The longest clock route, from the southwest pin to the northeast corner, is about
300 um. With repeated clock wire on M5 and M6 at about 0.5 ps/um, about four
levels of fan-out to the registers and one clock gate, the insertion delay is
about 290 ps at SS, 60 ps inside the limit of 350 ps. Skew is limited to 80 ps.

IR drop
~~~~~~~

The limit is 3% of 0.7 V, 21 mV on VDD and 21 mV on VSS, measured from the M9
strap pins of the block. The macros draw 20 mW. The standard cells are estimated
at about 20 mW at one line per ns, about 8 mW of it in the clock network. About
40 mW is 57 mA per rail. The macro array draws about 8.5 uW/um2 against about
1.2 uW/um2 for the standard cells, so the straps over the array are denser. The
power from the activity of the ``workload`` run replaces this estimate.

Threshold voltage
~~~~~~~~~~~~~~~~~

Synthesis uses LVT first and SLVT where timing needs it. The whole match cone (the
comparators, their reductions, the address fan-out, the decision and the
allocation fan-out) is about 6,500 cells, 13% of the block, against a limit of
32%.

Floorplan
---------

The floorplan follows the data flow from west to east.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Region
     - Contents
   * - West band
     - The ingress FIFO against the west pins. The tracker's entries, comparators
       and the eight address reads in a band about 80 um wide, so that the match
       loop stays in one region. Only the snoop units' indices (8 x 6 bits) go
       north and their addresses (8 x 46 bits) come back.
   * - Macro array
     - Two rows of five columns east of the ECO rows, as given in `Macro channels
       and routing`_. Write staging and read capture in the channel mouths, under a partial
       placement blockage that leaves room for the router.
   * - ECO rows
     - About 10% free sites in the rows where the match decision meets the write
       staging, between the tracker band and the first column.
   * - East strip
     - The memory writer and the pool registers against the east pins.
   * - North band
     - The eight snoop units below their own host pins, host 0 at the west end.
   * - South band
     - The AHB slave, the register bridge, the region table, the counters and the
       read-path registers. The clock and reset pins at the southwest corner.

Clock tree, scan and power
--------------------------

``clk`` enters at the southwest corner. The tree builder builds the whole tree
from the pin, balancing the gated branches, with clock wires estimated on M5 and
M6 and strong clock buffers. A hand-built trunk is used only if the insertion
delay is missed, and then with the gated branches balanced by hand. The macros'
clock pins hang on the register tree through one buffer each, fed three levels
above the leaves, so that the macros are clocked ahead of their staging
registers. The macro asks 50 ps of hold at its write pins, where clock to output
and one inverter give about 40 ps. Three levels lie at different depths of the
tree, so each macro buffer then moves up one level at a time until the macro's
clock leads the mean of its staging registers by 20 ps at FF (placement
estimates after the tree). A step that would lead them by more than 34 ps is
taken back, and no buffer is fed more than four levels above the leaves, because
the macros are the earliest clock pins and set the skew, and buffers fed five
levels up loaded the trunk. The write paths keep over 500 ps of setup slack at
SS, the parity macro's about 80 ps.
Each write entry, read entry and FIFO slot is behind its own clock gate, whose
test enable is ``scan_en``. The ``shift`` constraints hold that enable at 0 on the
gates and ``scan_en`` at 1 on the scan flip-flops, because the timer passes no
clock through a gate whose test enable is held at 1, and the registers behind
the gates would go untimed. The project's own script reports insertion
delay from the pin and skew over every register and macro clock pin at each
corner.

Hold is repaired in sessions that load the fast corner alone, as sign-off times
hold, after the clock tree, on the global routes and on the extracted routes after
detailed routing. With both corners loaded, the port budgets would refer to a
register whose fast latency lies 6.9 ps above the fast mean, and every input path
would be timed that much longer. Every session that repairs hold, setup repair
included, reads the constraints after the parasitics it times with, so that the
port budgets refer to the mean clock arrival of the tree with its wires. The
estimates before routing follow the extraction rules, and the last repair on the
extracted routes takes what they miss. The hold margin of each repair is only the
difference between the layout tool's timer and sign-off's, 0.4 ps on the worst
path of record ``hold_cause_48``, taken as 2 ps. The repairs take only the
endpoints that miss that margin and add no padding to those that meet it. They
may use the library's delay cells (``HB1xp67`` to ``HB4xp67``), which the rule
against the weak drive strengths otherwise bars, because an input path needs 30
to 40 ps at FF, which one delay cell gives where three buffers did. Sign-off's
hold uncertainty of 8 ps is in the constraints and is not part of the margin.

A switch top that times the block flat reads hold inside it 4 to 6 ps worse than
the block's own timing does. After the last repair, a routing stage of its own
(``flow/route_pins.tcl``) therefore puts one delay cell (``BUFx2``, LVT) before
each endpoint pin whose hold slack at FF is still under 2 + 6 = 8 ps, places the
new cells with every other cell locked, and routes only the nets whose pins
changed, in rounds until none is left. The cell adds about 12 ps at FF and 25
ps at SS, so a pin keeps no cell if its setup slack at SS is under 50 ps.
That stage reads parasitics extracted as sign-off extracts them, by OpenROAD
from the layout's DEF with the platform's via resistances: the layout tool's own
extraction read 8% more capacitance and left the limiting hold path 3.8 ps
better than sign-off found it. It loads both corners and reads the constraints
after each round's parasitics, so that the port budgets refer to the mean clock arrival over the
extracted wires; hold on the AHB input paths then reads within 0.2 ps of the
fast-corner-only session. The ECO stage ends with the same step.

Full scan uses 16 chains. They are stitched by location after the first global
placement, for the timing-driven placement, and stitched again once the tree is
built, so that a hop needs no hold delay:

* The scan flip-flops of each clock are taken from west to east and cut into
  chains of equal length, within one cell, as in the first stitch.
* Within a chain, each flip-flop is clocked by a leaf net whose arrival at FF
  is known from the placement estimate after the tree. The next flip-flop is the
  nearest one either on the current leaf or on a leaf whose arrival lies no
  more than 2 ps below the latest leaf still to stitch. Changing leaf counts as
  10 um of extra distance, so a chain finishes the nearby flip-flops of its leaf
  before it moves on. A hop therefore stays on its leaf, where clock to output
  alone keeps hold, or goes to a leaf that the clock reaches at most 2 ps later.
* Each chain starts from its ``scan_in`` pin and ends on its ``scan_out`` pin,
  whose port buffer takes the last flip-flop straight from ``QN``. Chains 0 to 14
  are on ``clk`` from west to east, and chain 15 is on ``hclk``.

Chains 0 to 14 hold 671 flip-flops each, and chain 15 holds 135. A load takes
about 7 us at 100 MHz. The reset synchronizer is bypassed by ``scan_mode``, and its two flip-flops, which have an
asynchronous reset, are the only ones outside the chains. The bypass is one
AND-OR kit cell (``scan_mode`` AND ``rst_n``, OR the second stage), which equals
the multiplexer because ``rst_n`` low clears both stages. A multiplexer built by
synthesis kept ``rst_n`` in a redundant term that case analysis on ``scan_mode``
does not remove, so ``rst_n`` reached the cone of every core flip-flop in
``func`` (DR-25). The layout stages leave that cell as it is. No chain ends on the
first stage of a synchronizer.

Rails are on M1 and M2, and the straps on M8 and M9 are joined to the rails by
sparse stacks. The M9 straps are the block's supply pins.

Functional ECO
--------------

The ECO revision merges a partial write into the tail entry of its line instead
of stalling it. The merge takes the place of decision 2 of the match stage and
leaves the other decisions as they are. The base revision's RTL and layout stay
frozen, and the ECO revision is built from them (see `ECO build`_).

Merge rule
~~~~~~~~~~

In the match stage of cycle *k*, a partial head merges into entry T when all of
the following hold:

* no read stalls the head (decision 1 keeps its priority),
* T is the live tail of the head's line,
* T's source host equals the head's host,
* T's state register holds WAITING or QUEUED at edge *k*.

A partial head that hits a live write entry of its line and fails any of the last
three conditions stalls as in the base revision. A merge needs no free entry, so
decision 3 never stalls it. Full writes never merge and chain as before. A write
with no byte enable is a partial write and merges like any other, writing no
byte.

The merge allocates no entry. T keeps its address, host, state, tail bit,
successor link and outstanding mask, the snoop units get no notice, and the head
leaves the ingress FIFO at edge *k* + 1 as after an allocation. The next line is
matched in cycle *k* + 1 against the same entries, so a run of partial writes from
one host to one line merges into one tail, one write a cycle, for as long as that
tail is WAITING or QUEUED. Only the tail's host is compared, because its
outstanding mask already excludes that host and stays valid for the merged bytes.

The state is taken from the register, so a QUEUED tail whose first BISnp is on a
port in cycle *k*, and which becomes ISSUED at edge *k* + 1, still merges. That
BISnp's BIRsp is sampled at edge *k* + 1 at the earliest and clears its bit at
*k* + 2, the edge at which the merged bytes are written. A tail that is WAITING at
edge *k* and released at *k* + 1 also merges (DR-34).

Merge pipeline
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Edge or cycle
     - Action
   * - Cycle *k*
     - Match stage: the merge decision and the merge target T, in parallel with
       the write hit. The head pops. A read held on the head, or a start held on
       the head in this cycle, takes T as its hold index.
   * - Edge *k* + 1
     - Write staging loads the line, its byte enables, T as the index and a merge
       flag. ``stage_valid`` is set as for an allocation. No entry field changes.
   * - Cycle *k* + 1
     - The memory writer does not pick T, because T is in write staging.
   * - Edge *k* + 2
     - The macros write word T. ``u_data0`` to ``u_data7`` and ``u_parity`` take
       the new bytes and their parity under the new byte enables. ``u_be`` writes
       ones under the new byte enables, which ORs them into the stored enables.

``u_be`` is written in full at an allocation and under the new byte enables at a
merge, so its write mask is the merge flag's only use beside the parity inject. A
merge neither takes nor applies ``CTRL.PAR_INJECT``. Its bytes are written with
true parity, and a pending injection waits for the next allocation.

The earliest read of T's word after a merge is at edge *k* + 4. The earliest case
is a WAITING tail with an empty outstanding mask whose predecessor retires at edge
*k* + 1. T becomes SNOOPED at *k* + 1, the memory writer skips it in cycle *k* + 1
while it is in write staging, picks it in cycle *k* + 2 and reads the macros at
*k* + 4 (DR-3). The skip is a second guard, since a pick in cycle *k* + 1 would
read at *k* + 3, which is still after the merge write.

Two writes to one word can be staged on consecutive edges: an allocation of T
then a merge into T, or two merges. The macros write them in accept order, and
the later write's bytes win where both are enabled.

Changed logic
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Change
   * - ``sbe_tracker``
     - For each entry, a merge candidate bit from registers (tail, WAITING or
       QUEUED, host equal to the head's host), ANDed with the entry's address hit.
       Their OR is the merge decision, and a 48-to-6 encoder gives T. The head
       pops on an allocation or a merge, and the read holds on the head take T
       on a merge. ``LINE_STALL_CYCLES`` counts only the stalls that remain.
   * - ``sbe_linebuf``
     - The staging index takes T on a merge, a merge flag register beside the
       staging registers, the ``u_be`` write mask and the parity inject gated by
       it.
   * - ``sbe_regs``
     - ``PARAMS`` revision 0x02.
   * - ``sbe``
     - The merge valid and index from the tracker to the line buffer.

The candidate bit depends only on registers and is ready early in the cycle. Its
AND with the address hit and the 48-way OR are as deep as the write hit. The
allocation keeps the base revision's expression (no read stall, no partial hit, a
free entry) and never waits for the merge hit, so the 20 levels of the allocation
path are unchanged. Only the pop of the head, write staging and the hold target
of reads on the head take the merge decision. The new path runs from the hit
through the merge AND, the OR and the pop decision to the head registers, about
20 levels as well (DR-33). The candidate bits, the merge OR and the encoder are
therefore placed in the tracker band beside the write hit, and only the ``u_be``
mask gates and the staging index select go beside the macro write ports, because
a round trip from the tracker band to the ECO rows and back costs about 100 ps of
wire. SLVT is expected on the pop cone. The base revision closes the match loop at
SS with +66.5 ps.

The specification's estimate was about 150 gates and two flip-flops, and the
plan's first estimate about 250 to 330 gates. The parts come to about 460 to 500
cells: the host compare, state decode and hit AND per entry, the OR and the
encoder, the 64 ``u_be`` mask gates with their buffers, and the selects and
decision (DR-32). Only one flip-flop is needed, the merge flag in write staging.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Synthesis (record ``eco_synth``)
     - Base
     - ECO
     - Added
   * - cells
     - 54,361
     - 54,913
     - +552
   * - registers
     - 10,202
     - 10,203
     - +1
   * - tracker cells, by unit
     - 32,343
     - 32,910
     - +567
   * - line buffer cells, by unit
     - 2,803
     - 2,876
     - +73

Synthesized on its own, the ECO adds 552 cells. The ECO build synthesizes it
with the base's choices of operators instead (55,397 cells), so that unchanged
text keeps the base's structure, and the netlist update then adds 1,648 cells to
the routed base and removes 140 (record ``eco_patch_size``). About 1,100 of the
added cells are copies of tracker logic that the change does not alter (the read
start's compare and encoder, and the per-entry address compares with their
inverters), which the update rebuilds because synthesis folds the changed selects
into them.

The candidate bits, the merge OR and the encoder lie in the tracker band beside
the write hit, and the ``u_be`` mask gates beside that macro's write port
(record ``eco_contained``). The band has no free sites reserved, so the new
cells take the sites that fill held, and the route of the change takes up the
base wires across the band's overflow. No existing cell moves (the limit is
400). The route closes without routing every net again, and 9,331 nets count
as rerouted at the stage, 9,328 at sign-off, against the goal of 10,000: 1,996
new, 2,412 with changed pins, 68 removed and 4,855 base nets whose wires the
route moved in the tracker band (record ``eco_route_first``).

Macros, pins, clock tree and power grid are frozen, at most 400 existing cells
move, and new flip-flops join existing clock leaves and scan chains. The ECO is a
script on the routed database, proved equivalent to the changed RTL and signed
off again with the same limits.

ECO build
~~~~~~~~~

``rtl/`` and ``tb/`` stay the base revision. The ECO's RTL change is
``eco/rtl.patch`` and its testbench change ``eco/tb.patch``, both unified diffs.
``make eco-src`` applies every patch in ``eco/`` to a copy under
``build/sbe_eco/src`` with a ``design.json`` that names the copy, and
``make eco-synth`` synthesizes it with the base revision's script into
``build/sbe_eco/synth/sbe.v``. The ECO revision is signed off with
``signoff/sbe_eco.toml``, which includes the same locked limits.

``make eco`` builds the ECO layout from the base revision's routed database
``build/sbe/6_final.odb`` in three stages, each of which saves a database. It
writes ``6_final.odb``, ``.def``, ``.v`` and ``.gds`` into ``build/sbe_eco``
under the base's file names, so that sign-off and the own checks take either
revision by its folder.

The placement stage (``flow/eco_place.tcl``, ``6_1_eco_place.odb``) runs as
follows.

1. Synthesis builds the patched RTL with the operator choices that the base's
   synthesis wrote, so that the patched netlist stays close to the base's where
   the RTL did not change (record ``eco_patch_size``).
2. The patched netlist takes the base's scan flops, scan enables and chain order
   by register name, and its numbered gates get the prefix ``eco``.
3. The layout tool's netlist update brings that netlist into the base database.
   It keeps every cell whose signal it proves unchanged, adds the new gates
   beside their pins and removes the gates left without loads. The wires of the
   base are set aside during the update, and each net that lost no pin gets its
   wire back, so that a net that only gains a load keeps its wire.
4. A new flip-flop becomes the scan twin of its cell, joins the nearest leaf net
   under its own clock gate, and enters the nearest scan chain of its clock after
   the nearest cell. No clock buffer is added.
5. The new cells are spread by the global placer and legalized while every base
   cell is locked. New ``AO21x1`` and ``AO211x2`` cells keep one free site on
   each side, since the two abutting broke ``GATE.ACTIVE.S.4``.
6. Setup and hold are repaired with every base cell and every untouched net held,
   so only new cells are added or sized.

The route stage (``flow/eco_route.tcl``, ``6_2_eco_route.odb``) routes the
change and keeps the base's wires elsewhere.

1. A copy of each untouched base net's wire is set aside.
2. The global route of the changed nets overflows in the middle of the tracker
   band (record ``eco_route_cause``). Every signal net whose wire crosses three
   or more of the overflowing gcells is taken up, so that the global router can
   share the band's tracks between the new nets and these.
3. Every other wire is held as special wire, which the router neither moves nor
   routes, but for two kinds of net: a changed net that kept its wire, because it
   has gained a pin that a held wire cannot reach, and a signal net whose wire on
   M1 to M3 passes within 0.2 um of a new cell and may have to give way to its
   pins. The changed and the taken-up nets are then routed from fresh guides, and
   the held wires come back.
4. In every route call of the stage the base's nets are routed first and give
   way last, by the layout tool's route order (*Tools*, section Layout hooks),
   so that the router makes room by moving the change's own nets, which count
   as rerouted anyway, before it moves a base net.
5. Where violations are left, the route is continued from its wires, without
   taking a net up, for as long as each call lowers their count, up to three
   calls: the router ends a call once the count stops falling, and a further call
   goes on from there. The nets at the violations that are still left are then
   taken up and routed again, and that route is continued in turn, up to three
   times. Only if that does not close is every signal net but the clock tree's
   routed again.
6. Each base net whose wire the route changed gets its base wire back. Where a
   base wire meets a violation, its net takes the route's wire again, until no
   base wire that was given back meets one.

The final stage (``flow/eco_final.tcl``) first repairs setup, slew and load on
the extracted routes, with every base cell and every net whose wiring the change
left as the base's held, because base nets that the route led round the band can
miss either. It then gives each endpoint pin still under 8 ps of hold at FF a
delay cell, as in the base's last routing stage, with every base cell locked. It then fills the rows and writes the reports, the DEF, the
netlist, the GDS and the pictures. ``reports/eco_changes.rpt`` counts the cells
added, removed, resized and moved and the nets whose wiring differs from the
base's, ``reports/eco_nets.txt`` lists those nets with the box of their wires,
and ``reports/eco_placement.rpt`` counts the added cells by the unit of the
registers and macros that they feed and by the area where they lie.

``make eco-equivalence`` proves the ECO's routed netlist equal to the patched
RTL, ``make eco-checks`` runs the own checks of a final layout on the ECO folder,
and ``make eco-grid-check`` compares the supply wires and vias of M1 to M7 with
the base's.

``make eco-base-paths`` times at SS, in mode ``func`` and on extracted routes,
the base's 20 worst setup paths (one for each endpoint) on which the ECO adds,
removes or resizes no cell and gives no net other pins. The changes are found
by comparing the connectivity of the two routed databases. The same paths, by
their pins and edges, are then timed in the ECO, and the target fails if any of
them is not found there. ``BASE_DIR`` and ``ECO_DIR`` name the build folders to
compare, and the table is written to ``build/eco_base_paths/reports``.

Verification
------------

The message protocol and the tracker pipeline are model-checked in Murphi before
the tracker RTL is written (``make model``). The models, their sizes, what they
leave out and what they found are in :doc:`Model checking <model_checking>`.
A Python reference model follows this specification.

The self-checking testbench is written from this specification by someone other
than the RTL's author. Its twelve runs finish within 40 seconds together.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Checks
   * - ``test=workload``
     - distinct lines that every host shares, round trip below ``WRITE_ENTRIES``
       cycles, accept to BISnp at most 5 cycles with a credit in hand, prints
       ``FIGURE lines_per_ns`` (goal 1.0) and gives the activity for power
   * - ``test=chain``
     - same-line full writes in chains, partial writes behind a full write and
       behind a chain, mixed traffic on four lines, then completion of a tail and
       a same-line full write in neighbouring cycles (DR-2)
   * - ``test=read``
     - write behind a read in flight, read start and same-line write at one edge
       (DR-5), held reads, overlapping reads of one line
   * - ``test=picker``
     - picker traffic of DR-6 and DR-17, accept to BISnp at most 5 cycles with a
       credit in hand, every entry retires
   * - ``test=order``
     - pool order per line with pool credit withheld, every entry reused for a
       full and then a partial write
   * - ``test=regs``
     - register map, error responses, counters, parity inject, debug window,
       status
   * - ``test=core_reset``
     - core reset alone in mid-traffic, read start at the third edge, register
       access after the reset, sustained rate after the engine accepts again
   * - ``test=reset_sync``
     - with ``scan_mode`` low, a read start at the second edge after ``rst_n``
       rises is lost and one at the third is taken. With ``scan_mode`` high,
       ``rst_n`` asserted in mid-traffic clears the valid, hold and ready outputs
       from the next edge, and ``CTRL``, ``DBG_SEL``, ``STATUS``, the counters,
       the region table and every entry read as after reset. A start at the
       first edge after the release is taken, and traffic runs on.
   * - ``test=mgmt_reset``
     - management reset alone during a read, an AHB write in the first cycle after
       ``hresetn`` rises, reset cutting a write at many points
   * - ``test=model_case``
     - stimulus and expected pool writes from the Python reference model
   * - ``test=random``
     - mixed traffic over a few lines, overlapping regions and withheld credit,
       checked by the scoreboard (``+seed=1`` and ``+seed=2``)

A second bench, ``tests/bench/sbe_reset_tb.sv`` (top ``sbe_reset_tb``, one run,
``+test=rounds``), drives ``sbe`` through core resets between rounds of full-line
writes that every host but the writer shares. The rounds send 1, 2, 3, 4, 1 and 6
lines, each to lines of its own, and each ends with a core reset once all its
lines have been written to the pool, so that resets follow both odd and even
numbers of lines through the two-line ingress buffer. A last reset falls with 12
lines accepted and none yet written, and a round of 3 lines follows it. After each
reset every pool write and every BISnp must belong to a line sent since that
reset; each pool write must carry that line's data, byte enables and host with
no poison, each line is written once, and each round gives 7 BISnps a line.

The twelve runs above leave the ingress buffer's slot pointers unchecked across a
core reset: with the reset of the read slot pointer removed from
``sbe_ingress``, all twelve pass in both revisions, so at each of their core
resets that traffic follows, that pointer already holds its reset value. The
second bench fails on that fault in both revisions, with pool writes that carry
another line's data, lines written twice and BISnps for lines not in flight.

Both sign-off configurations name the second bench as an extra bench, which
sign-off's coverage and mutants run beside the twelve runs and which does not
count at a release. Both also list that fault, ``ingress_read_slot_reset``
(``tests/faults/ingress_read_slot_reset.patch``): sign-off's faults check plants
it in a copy of the project and passes only if the second bench then fails.
``make bench-extra`` and ``make eco-bench-extra`` run the second bench on either
revision, and CI runs both.

The ``workload`` and ``picker`` runs time accept to BISnp for every write that
is not stalled and has a credit in hand, from the accept edge to the cycle in
which its last BISnp is on a port, and print the worst as ``FIGURE
accept_to_bisnp_max``. In the ``make bench`` run of this revision both gave 3
cycles, over 3,000 writes in ``workload`` and 532 in ``picker``, against the bound
of 5.

The ECO revision's testbench is ``tb/`` with ``eco/tb.patch`` applied, with the
same twelve runs. Its scoreboard follows the revision that the bench expects in
``PARAMS`` (0x02), so every run is judged by the merge rule, and ``test=chain``
adds the merge cases below. The stimulus places each case at its cycle, and the
scoreboard checks every BISnp, pool write, hold and counter. Each case prints a
cover count, and the run fails if a count is zero. The cases have no run of their
own because the twelve runs are the limit. With the expected revision set to 1
the same bench passes on the base RTL, where every one of these writes stalls.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome checked
   * - partial write 1, 2 or 3 edges after its tail from the same host (write
       staging, QUEUED, first BISnp on the port)
     - merged, one pool write with the OR of both byte enables, one BISnp per
       host
   * - the same 4 edges after, or 1 edge after from another host
     - stalls until the line is empty, two pool writes
   * - tail in each entry in turn, partial write 1 edge after it
     - merged, the pool write carries the entry's tag and the OR of the byte
       enables
   * - partial writes into a chained WAITING tail on consecutive edges, one
       with no byte enable, a full write behind the merged tail that takes a
       merge itself, then a write from the older tail's host
     - merged in accept order, ``STATUS`` and the debug window as the
       scoreboard expects, the last write stalls
   * - predecessor's completion sampled one edge before, at and after the
       merge's match cycle, tail with and without a mask
     - merged while WAITING or QUEUED, stalls once SNOOPED, the tail's pool
       write 6 edges after the completion, or 7 when the merge is in write
       staging (DR-3)
   * - read start at the partial head's first match cycle and in its merge
       cycle, read held on the tail before a merge, read held on the second slot
       whose write merges
     - one cycle of stall (DR-5), every hold moves to the tail and falls two
       edges after the tail's completion (DR-31)
   * - merge with every entry in use
     - merged, and a full write of a new line behind it waits for an entry
       (DR-35)
   * - ``PAR_INJECT`` pending during a merge, merges over some and over all of
       an injected tail's bytes
     - the next allocated line takes the injection, poison only while an
       injected byte survives (DR-28)
   * - region change between the tail's allocation and a merge
     - no BISnp to the new sharer (DR-30)
   * - partial write merged into a full write chained behind a held entry
     - ``LINES_ACCEPTED`` 3, ``LINES_RETIRED`` 2, ``POOL_WRITES`` 2,
       ``BISNP_SENT`` 3 (DR-29)

Sign-off checks the testbench on RTL and netlists, coverage and mutants,
equivalence, clock-domain crossings, timing in both modes at SS and FF, the port
budgets, electrical limits, the layout, the power grid with static IR drop, DRC
and LVS. The project's own scripts cover a scan shift simulation through every
chain, a four-state simulation in which no control output is unknown after reset,
clock insertion and skew, the SLVT share, and the starting utilization and
outline. Flat timing across a hierarchy does not apply to this flat block.

Surviving mutants
~~~~~~~~~~~~~~~~~

The third whole sign-off run (record ``signoff_third``) left three mutants alive.
The inverted ``rst_n`` at the scan bypass cell of the reset synchronizer
(survivor 14) changes the core only while ``scan_mode`` is high, and the
``reset_sync`` run is written for it. The other two sit on clock gate enables and
are not tested, for the reasons below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why no output can show it
   * - ``u_ingress.head_valid_q`` stuck at 1 at the enable of
       ``u_linebuf.g_stage[1].u_gate`` (survivor 12)
     - The write staging of data macro 1 loads in every cycle instead of only
       while the head is valid. The macros write only when ``stage_valid`` is
       set, which follows an allocation, and an allocation needs a valid head, so
       at every edge that feeds a macro write both gates load the same line. The
       extra loads change only the macro's write data pins while its write enable
       is low.
   * - ``head_valid`` stuck at 1 in the load of ``u_tracker.g_write[8]``
       (survivor 90)
     - The address and host registers of entry 8 load while it is the lowest free
       entry, whether or not the head is valid. The free pointer only ever names
       a FREE entry, and the match, the snoop address reads and the pool write
       use an entry's address only while it is allocated, where both versions
       load the head at the allocation edge. The change reaches the ports only
       through ``DBG_ADDR`` and the host field of ``DBG_ENTRY`` of a FREE entry,
       which *Ports, protocols and registers*, section Debug window, leaves
       undefined, so a test would have to fix a value that the specification
       does not give.

RTL proof
~~~~~~~~~

Sign-off's RTL proof leaves 7 of its 33,154 compare points to 20,000 random
cycles (``signoff_third``): ``u_regs.resp_rdata[8]`` to ``[13]`` and ``[17]``.
These bits carry the ``STATUS`` fields of write entries in use (bits 8 to 13) and
read entries valid (bit 17), which ``sbe_tracker`` forms as a sum of 48 and of 16
single valid bits. Synthesis builds each sum as a carry-save tree of full adders,
while the RTL reads as a chain of additions, and the two share no inner signals
for the proof to pair. The registers are kept under their RTL names and the read
mux has no don't-care, so neither merging nor the mux is the cause. Synthesis
builds the same tree with its most provable setting, so no synthesis setting
removes it. The project's own equivalence check (``make equivalence``) proves the
whole block equal to the RTL, these registers included, with the synthesis
stages as hints. Keeping a count of entries and reads in registers, updated at
allocation, retire, start and done, would give points that the proof pairs
directly, but it needs an RTL change.
