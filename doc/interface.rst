Ports, protocols and registers
==============================

This document gives what is seen at the ports and registers of ``sbe``. Every
input is sampled at a rising edge of its clock, and every output except
``fab_wr_ready`` comes straight from a register. Cycle *k* of a clock lies
between its edge *k* and edge *k* + 1. A value on a pin in cycle *k* - 1 is
sampled at edge *k*, and a register loaded at edge *k* drives its pin in cycle
*k*. Edge 0 of a write is the edge at which its fabric handshake is sampled.

Port budgets are the outside share of the period, counted from the mean clock
arrival at the registers. Host channel vectors hold host 0 in their lowest bits,
so host *h* uses ``host_bisnp_addr[46h+45:46h]`` and ``host_bisnp_tag[6h+5:6h]``.
Line addresses are byte address bits 51 to 6.

Ports
-----

Clocks and resets
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 6 6 10 8 14 42

   * - Port
     - Width
     - Dir
     - Edge
     - Clock
     - Budget
     - Meaning
   * - ``clk``
     - 1
     - in
     - south-west
     - 
     - 
     - core clock, 1.0 GHz
   * - ``rst_n``
     - 1
     - in
     - south-west
     - clk
     - asynchronous
     - core reset, low active, asserted asynchronously, released through the
       reset synchronizer
   * - ``hclk``
     - 1
     - in
     - south-west
     - 
     - 
     - management clock, 250 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - 1
     - in
     - south-west
     - hclk
     - 2000 ps
     - management reset, low active, released on an ``hclk`` edge, used as a
       synchronous reset

Fabric (west)
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 6 6 10 8 14 42

   * - Port
     - Width
     - Dir
     - Edge
     - Clock
     - Budget
     - Meaning
   * - ``fab_wr_valid``
     - 1
     - in
     - west
     - clk
     - 400 ps
     - a write is offered
   * - ``fab_wr_ready``
     - 1
     - out
     - west
     - clk
     - 400 ps
     - the engine takes a write at the next edge, ready register AND ``rst_n``
   * - ``fab_wr_addr``
     - 46
     - in
     - west
     - clk
     - 400 ps
     - line address
   * - ``fab_wr_host``
     - 3
     - in
     - west
     - clk
     - 400 ps
     - source host
   * - ``fab_wr_data``
     - 512
     - in
     - west
     - clk
     - 400 ps
     - line data, byte *b* on bits ``8b+7:8b``
   * - ``fab_wr_be``
     - 64
     - in
     - west
     - clk
     - 400 ps
     - byte enables, bit *b* for byte *b*

Host channels (north)
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 6 6 10 8 14 42

   * - Port
     - Width
     - Dir
     - Edge
     - Clock
     - Budget
     - Meaning
   * - ``host_bisnp_valid``
     - 8
     - out
     - north
     - clk
     - 550 ps
     - one BISnp to host *h* in this cycle
   * - ``host_bisnp_addr``
     - 8 x 46
     - out
     - north
     - clk
     - 550 ps
     - line address of the BISnp
   * - ``host_bisnp_tag``
     - 8 x 6
     - out
     - north
     - clk
     - 550 ps
     - write entry index
   * - ``host_bisnp_credit``
     - 8
     - in
     - north
     - clk
     - 550 ps
     - one BISnp credit returned by host *h*
   * - ``host_birsp_valid``
     - 8
     - in
     - north
     - clk
     - 550 ps
     - one BIRsp from host *h*
   * - ``host_birsp_tag``
     - 8 x 6
     - in
     - north
     - clk
     - 550 ps
     - tag of the BISnp answered

Pool port (east)
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 6 6 10 8 14 42

   * - Port
     - Width
     - Dir
     - Edge
     - Clock
     - Budget
     - Meaning
   * - ``pool_wr_valid``
     - 1
     - out
     - east
     - clk
     - 450 ps
     - one pool write in this cycle
   * - ``pool_wr_addr``
     - 46
     - out
     - east
     - clk
     - 450 ps
     - line address
   * - ``pool_wr_host``
     - 3
     - out
     - east
     - clk
     - 450 ps
     - source host of the write
   * - ``pool_wr_tag``
     - 6
     - out
     - east
     - clk
     - 450 ps
     - write entry index
   * - ``pool_wr_data``
     - 512
     - out
     - east
     - clk
     - 450 ps
     - line data, defined only in enabled bytes
   * - ``pool_wr_be``
     - 64
     - out
     - east
     - clk
     - 450 ps
     - byte enables
   * - ``pool_wr_poison``
     - 1
     - out
     - east
     - clk
     - 450 ps
     - a parity error in an enabled byte
   * - ``pool_wr_credit``
     - 1
     - in
     - east
     - clk
     - 450 ps
     - one pool write credit returned
   * - ``pool_cpl_valid``
     - 1
     - in
     - east
     - clk
     - 450 ps
     - one pool completion
   * - ``pool_cpl_tag``
     - 6
     - in
     - east
     - clk
     - 450 ps
     - tag of the completed pool write

Read path (south)
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 6 6 10 8 14 42

   * - Port
     - Width
     - Dir
     - Edge
     - Clock
     - Budget
     - Meaning
   * - ``rdp_start_valid``
     - 1
     - in
     - south
     - clk
     - 450 ps
     - the read path has started a read of the pool
   * - ``rdp_start_id``
     - 4
     - in
     - south
     - clk
     - 450 ps
     - read id
   * - ``rdp_start_addr``
     - 46
     - in
     - south
     - clk
     - 450 ps
     - line address of the read
   * - ``rdp_done_valid``
     - 1
     - in
     - south
     - clk
     - 450 ps
     - the read path has finished a read
   * - ``rdp_done_id``
     - 4
     - in
     - south
     - clk
     - 450 ps
     - read id
   * - ``rdp_hold``
     - 16
     - out
     - south
     - clk
     - 450 ps
     - bit *id* high: read *id* must not return data yet

AHB-Lite (south)
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 6 6 10 8 14 42

   * - Port
     - Width
     - Dir
     - Edge
     - Clock
     - Budget
     - Meaning
   * - ``ahb_hsel``
     - 1
     - in
     - south
     - hclk
     - 2000 ps
     - slave select
   * - ``ahb_haddr``
     - 12
     - in
     - south
     - hclk
     - 2000 ps
     - byte address
   * - ``ahb_htrans``
     - 2
     - in
     - south
     - hclk
     - 2000 ps
     - transfer type
   * - ``ahb_hwrite``
     - 1
     - in
     - south
     - hclk
     - 2000 ps
     - write when high
   * - ``ahb_hsize``
     - 3
     - in
     - south
     - hclk
     - 2000 ps
     - transfer size, only word (``3'b010``) is served
   * - ``ahb_hwdata``
     - 32
     - in
     - south
     - hclk
     - 2000 ps
     - write data, in the data phase
   * - ``ahb_hready``
     - 1
     - in
     - south
     - hclk
     - 2000 ps
     - the previous transfer on the bus has ended
   * - ``ahb_hreadyout``
     - 1
     - out
     - south
     - hclk
     - 2000 ps
     - the transfer ends in this cycle
   * - ``ahb_hresp``
     - 1
     - out
     - south
     - hclk
     - 2000 ps
     - ERROR when high
   * - ``ahb_hrdata``
     - 32
     - out
     - south
     - hclk
     - 2000 ps
     - read data

Scan (south)
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 6 6 10 8 14 42

   * - Port
     - Width
     - Dir
     - Edge
     - Clock
     - Budget
     - Meaning
   * - ``scan_en``
     - 1
     - in
     - south
     - 
     - static
     - shift enable, also the test enable of every clock gate
   * - ``scan_mode``
     - 1
     - in
     - south
     - 
     - static
     - scan mode, bypasses the reset synchronizer
   * - ``scan_in[14:0]``
     - 15
     - in
     - south
     - clk
     - 450 ps
     - chain inputs of the ``clk`` chains
   * - ``scan_out[14:0]``
     - 15
     - out
     - south
     - clk
     - 450 ps
     - chain outputs of the ``clk`` chains
   * - ``scan_in[15]``
     - 1
     - in
     - south
     - hclk
     - 2000 ps
     - chain input of the ``hclk`` chain
   * - ``scan_out[15]``
     - 1
     - out
     - south
     - hclk
     - 2000 ps
     - chain output of the ``hclk`` chain

``scan_en`` and ``scan_mode`` are 0 in ``func`` and 1 in ``shift``. In ``func``
the scan outputs carry no meaning.

Fabric write
------------

A write is accepted at an edge at which ``fab_wr_valid`` and ``fab_wr_ready`` are
both high. The fabric holds ``fab_wr_valid`` and the write steady until it is
accepted. ``fab_wr_ready`` does not depend on ``fab_wr_valid`` in the same cycle.
It is high in a cycle when all of the following hold:

* the core is out of reset and ``rst_n`` is high,
* ``CTRL.EN`` was 1 and no picker was aged in the previous cycle,
* the ingress FIFO has a free slot after the edge that starts the cycle.

While the match stage allocates one line a cycle, ``fab_wr_ready`` stays high and
one line is accepted at every edge. A write with all 64 byte enables high is a
full write. Any other, including one with no byte enable, is a partial write.

A write accepted at edge 0 into an empty FIFO is matched in cycle 0. When it is
allocated free to snoop, its BISnp to each host in its outstanding mask is on the
port in cycle 3 if that host has a credit in hand. A write that is not stalled,
with no stalled line ahead of it in the FIFO and with a credit in hand at every
host, sends every BISnp within 5 cycles of its acceptance.

In the ECO revision a partial write can instead merge into its line's tail, as
given in *Zinderel-SBE design specification*, section Functional ECO. A merged
write has no entry, BISnp, pool write or completion of its own. Its bytes leave in
the tail's pool write and are covered by the tail's BISnps, with the tail's
outstanding mask and timing, so the bound of 5 cycles applies to allocated writes
only (DR-29).

BISnp and credits
-----------------

``host_bisnp_valid[h]`` is high for one cycle for each BISnp, with the line
address and the entry index as the tag. BISnps can go out in consecutive cycles.
Every BISnp takes one credit. Each snoop unit's credit counter is
``HOST_CREDITS`` (16) after a core reset and counts up by one for every cycle in
which ``host_bisnp_credit[h]`` is sampled high. A host returns a credit only for a
queue slot that it frees, so the counter never exceeds 16. A credit sampled at
edge *c* can serve a pick in cycle *c* + 1, and that BISnp is on the port in cycle
*c* + 3.

Each allocated write sends one BISnp to every host in its outstanding mask, which
is the sharer mask of its line less the source host. A chained write sends its BISnps
only after the completion of its predecessor has been taken.

BIRsp
-----

A BIRsp is always taken. ``host_birsp_valid[h]`` is high for one cycle with the
tag of the BISnp that it answers. A host answers every BISnp exactly once and no
earlier than the edge after the BISnp was on its port. A BIRsp sampled at edge *b*
clears host *h*'s bit in the entry at edge *b* + 1. A BIRsp for an entry whose bit
for that host is already clear is ignored.

Pool write and credits
----------------------

``pool_wr_valid`` is high for one cycle for each pool write. The pool takes every
pool write. Every pool write takes one credit. The credit counter is
``POOL_CREDITS`` (16) after a core reset and counts up by one for every cycle in
which ``pool_wr_credit`` is sampled high. The pool returns a credit only for a
slot that it frees. A credit sampled at edge *c* can serve a pick in cycle *c* + 1,
and that pool write is on the port in cycle *c* + 5.

``pool_wr_tag`` is the entry index, from 0 to ``WRITE_ENTRIES`` - 1, and
``pool_wr_host`` is the write's source host. A write is allocated the lowest free
write entry. ``pool_wr_be`` gives the enabled bytes, and the pool writes only
those. ``pool_wr_data`` is undefined in bytes that are not enabled.
``pool_wr_poison`` is high when the stored parity of any enabled byte does not
match its data.

Completion
----------

A completion is always taken, at most one a cycle. The pool sends one completion
for each pool write, with its tag, no earlier than the edge after the pool write
was on the port. Completions can come in any order. A completion sampled at edge
*c* retires its entry at edge *c* + 1, and the entry can be allocated again in
cycle *c* + 1. A completion whose tag names an entry that is not SENT is ignored.

Read start, done and hold
-------------------------

Starts and dones are always taken while the core is out of reset.
``rdp_start_valid`` reports a read of the pool with its id and line address. An
id is free from the edge after its done is sampled, and a start uses only a free
id. The read path never sends a start and a done of one id to the same edge. If
it does, the start wins and the read entry stays valid.

A start sampled at edge *r* writes read entry *id* at edge *r* + 1. In cycle *r*
the read is held on the youngest write of its line accepted at or before edge
*r*, taken from the first of these that holds the line:

1. the second slot of the ingress FIFO,
2. the head of the ingress FIFO,
3. the line's tail among the live write entries (valid, with no completion sampled
   at edge *r*).

If none holds the line, the read is not held. A read held on the second slot is
held on the head from the edge at which the head leaves. A read held on the head
is held on the entry that the head is allocated to, or in the ECO revision merges
into, from the edge after that decision, or directly when that decision is taken
in cycle *r*. A read held on an entry returns the bytes of every write merged into
it, including writes accepted after the read's start (DR-31). When the entry
that a read is held on retires and has a successor, the hold moves to the
successor at the same edge.

``rdp_hold[id]`` is a register output and is valid from edge *r* + 2. It falls at
edge *c* + 1 when the completion of the entry it is held on is sampled at edge *c*
and that entry has no successor, that is, after the last live write of the line
has retired. A done sampled at edge *d* clears the read entry and its hold at edge
*d* + 1. ``rdp_hold`` of a free id is 0.

The read path takes the pool data of read *id* at edge *r* + 2 or later, and only
at an edge at which it samples ``rdp_hold[id]`` low. Data taken earlier is
discarded.

A valid read entry that is not held stalls a write of its line in the match stage
until the edge after its done is sampled. A start sampled at the edge at which a
write of its line enters the match stage stalls that write in cycle *r* only,
because the read is held from edge *r* + 1. A held read does not stall writes,
unless the write is still in the match stage when the hold falls. It then stalls
on the read as above.

AHB-Lite slave
--------------

The slave serves 32-bit word accesses at a 12-bit byte address. A transfer starts
when ``ahb_hsel`` and ``ahb_hready`` are high and ``ahb_htrans`` is NONSEQ or SEQ
at an ``hclk`` edge, and the two types are served alike. IDLE and BUSY transfers
end at once with OKAY. The write data is taken from ``ahb_hwdata`` in the data
phase, and the master holds it through the wait states.

Every register lives in the core domain and is reached through the register
bridge, so the data phase holds ``ahb_hreadyout`` low for a number of wait states
that is not fixed. An access takes about seven ``hclk`` cycles at the nominal
clocks, and never more than 16 while both clocks run and the core is up. It ends
with OKAY, ``ahb_hreadyout`` high and, for a read, the data on ``ahb_hrdata`` in
that cycle, or with the two-cycle ERROR response (``ahb_hreadyout`` low and
``ahb_hresp`` high, then both high). ``ahb_hrdata`` is defined only in the last
cycle of an OKAY read. ``ahb_hreadyout`` and ``ahb_hresp`` are registers.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Access
     - Response
   * - ``ahb_hsize`` other than a word
     - ERROR, without reaching the core
   * - ``ahb_haddr[1:0]`` not 0
     - ERROR
   * - unmapped offset
     - ERROR
   * - core in reset or not yet up (see `Resets`_)
     - ERROR
   * - write to a read-only register
     - OKAY, the write is ignored
   * - region fields 5 to 7 (offsets 0x114 to 0x11C + 0x20 *r*)
     - OKAY, read 0, writes ignored

Register map
~~~~~~~~~~~~

After a core reset every register reads 0 except ``PARAMS``, ``STATUS.IDLE``,
which reads 1, and the debug window. Bits not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 16 18 8 58

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ``CTRL``
     - RW
     - [0] ``EN``, [1] ``PAR_INJECT``, [2] ``CNT_CLEAR``
   * - 0x004
     - ``STATUS``
     - RO
     - [0] ``IDLE``, [15:8] write entries in use, [20:16] read entries valid,
       [24] a picker is aged
   * - 0x008
     - ``PARAMS``
     - RO
     - [7:0] ``WRITE_ENTRIES``, [15:8] read entries (16), [19:16] hosts (8),
       [31:24] revision (0x01 base, 0x02 ECO)
   * - 0x010
     - ``DBG_SEL``
     - RW
     - [5:0] entry index
   * - 0x014
     - ``DBG_ENTRY``
     - RO
     - [0] valid, [3:1] state, [4] tail, [7:5] host, [13:8] successor index,
       [14] has a successor, [23:16] outstanding mask
   * - 0x018
     - ``DBG_ADDR_LO``
     - RO
     - line address [31:0] of the selected entry
   * - 0x01C
     - ``DBG_ADDR_HI``
     - RO
     - [13:0] line address [45:32] of the selected entry
   * - 0x100 + 0x20 *r*
     - ``REGION_BASE_LO``
     - RW
     - base line address [31:0] of region *r* (0 to 7)
   * - 0x104 + 0x20 *r*
     - ``REGION_BASE_HI``
     - RW
     - [13:0] base line address [45:32]
   * - 0x108 + 0x20 *r*
     - ``REGION_LIMIT_LO``
     - RW
     - limit line address [31:0]
   * - 0x10C + 0x20 *r*
     - ``REGION_LIMIT_HI``
     - RW
     - [13:0] limit line address [45:32]
   * - 0x110 + 0x20 *r*
     - ``REGION_MASK``
     - RW
     - [7:0] sharer mask, [8] region valid
   * - 0x200 + 4 *n*
     - ``COUNTER`` *n*
     - RO
     - 32-bit event counter *n* (0 to 11)

Every other offset is unmapped: 0x00C, 0x020 to 0x0FF, and 0x230 to 0xFFF.

Control
~~~~~~~

A write to ``CTRL`` sets all three fields, so software keeps ``EN`` high in the
value that it writes to clear the counters or inject a parity error.

* ``EN`` allows the ingress to accept lines. It does not stop lines already
  accepted. Once the write that clears ``EN`` has ended on AHB, no further line is
  accepted.
* ``PAR_INJECT`` takes the written bit. While it is 1, the next line allocated has
  the parity of every byte inverted, and the bit clears itself at the edge that
  allocates that line. Writing 0 cancels a pending injection. A ``CTRL`` write in
  the cycle in which the injection is taken wins, and the bit keeps the written
  value. The line reaches the pool with ``pool_wr_poison`` high if any byte is
  enabled. In the ECO revision a merge neither takes nor applies the injection,
  and its bytes are written with true parity. A merge that rewrites every
  enabled byte of an injected line therefore clears its poison, because poison
  is high only while some enabled byte keeps inverted parity (DR-28).
* ``CNT_CLEAR`` written 1 clears every counter at the core edge after the edge at
  which the write takes effect. The clear wins over the events of that cycle, so
  an event that would have entered a count at the clearing edge or the edge after
  is lost. It reads 0.

Status and parameters
~~~~~~~~~~~~~~~~~~~~~

``STATUS.IDLE`` is 1 when the ingress FIFO is empty and no write entry is valid.
The two counts are the valid write entries and the valid read entries.
``STATUS`` [24] is 1 while any picker is aged.

A picker is aged after it has picked the entry allocated in the previous cycle 16
times in a row while at least one other entry was pending for it. A cycle without
a pick leaves the count unchanged. While any picker is aged, ``fab_wr_ready`` is
low from the next cycle on. A picker stops being aged at the edge after its
round-robin pick, or after a cycle in which it has no pending entry, and
``fab_wr_ready`` is high again in the cycle after that edge.

Debug window
~~~~~~~~~~~~

``DBG_SEL`` selects a write entry, and ``DBG_ENTRY`` and ``DBG_ADDR`` read it in
the core at the time of the access. States are coded as in *Zinderel-SBE design
specification*, section Entry states. An index at or above ``WRITE_ENTRIES`` reads
0. A state follows the timing of *Zinderel-SBE design specification*, section
Pipeline.

For a FREE entry only [0] and [3:1] of ``DBG_ENTRY`` are defined, and
``DBG_ADDR`` is undefined. [13:8] is defined only while [14] is 1. A FREE entry
keeps the other fields of its last write, and its host, successor and address
registers have no reset, so the window does not read 0 after a reset. The address
register of the lowest free entry also loads the head's address whenever the head
is valid, whether or not the head is allocated.

Region table
~~~~~~~~~~~~

A region counts only while its valid bit is set. A line address *a* is in region
*r* when base ≤ *a* ≤ limit, compared unsigned. The sharer mask of a write is the
OR of the masks of every valid region that holds its line, looked up in the cycle
in which the write is matched. A region write takes effect at one core edge, and
a write matched in that cycle still sees the old table. Software that changes a
region while writes to it are in flight cannot tell which mask those writes take.
In the ECO revision a write that merges into a tail is covered by the tail's
BISnps, whose mask was looked up when the tail was matched, so a region change
applies to a line only once the writes already accepted to that line have
retired. Software that needs the new mask to hold waits for ``STATUS.IDLE``
(DR-30).

Counters
~~~~~~~~

Counters count up at ``clk`` and wrap at 2^32. Every event is registered before
it is added. A fabric handshake sampled at edge *k* is in ``LINES_ACCEPTED`` from
edge *k* + 1, and a BIRsp or a completion sampled at edge *k* is in its count from
edge *k* + 2. A BISnp or pool write on the port in cycle *k*, and a cycle *k* in
which a picker is aged, are in the count from edge *k* + 2. The match-stage events
(counters 6 to 10) are registered once more in the tracker and are in the count
from edge *k* + 3 for a decision in cycle *k*.

No counter counts merges in the ECO revision. A merged write counts in
``LINES_ACCEPTED`` only, so at idle, with no counter wrapped or cleared and no
completion ignored, ``LINES_ACCEPTED`` less ``LINES_RETIRED`` is the number of
merges (DR-29).

.. list-table::
   :header-rows: 1
   :widths: 6 26 68

   * - *n*
     - Name
     - Counts
   * - 0
     - ``LINES_ACCEPTED``
     - fabric handshakes
   * - 1
     - ``LINES_RETIRED``
     - completions taken at the pool port
   * - 2
     - ``BISNP_SENT``
     - BISnps on the host ports, up to eight in a cycle
   * - 3
     - ``BIRSP_TAKEN``
     - BIRsps taken at the host ports, up to eight in a cycle
   * - 4
     - ``POOL_WRITES``
     - pool writes
   * - 5
     - ``PARITY_ERRORS``
     - pool writes with ``pool_wr_poison`` high
   * - 6
     - ``READ_STALL_CYCLES``
     - cycles in which the head stalls on a read
   * - 7
     - ``LINE_STALL_CYCLES``
     - cycles in which a partial head stalls behind a write to its line and not
       on a read (in the ECO revision, only a head that cannot merge)
   * - 8
     - ``CHAINED_WRITES``
     - full writes allocated as a successor
   * - 9
     - ``FULL_STALL_CYCLES``
     - cycles in which the head stalls only for want of a free entry (a merge
       never counts here)
   * - 10
     - ``READS_HELD``
     - read starts that are held
   * - 11
     - ``AGED_CYCLES``
     - cycles in which any picker is aged

Resets
------

Core reset alone
~~~~~~~~~~~~~~~~

When ``rst_n`` falls, ``fab_wr_ready`` is low in that cycle, because it is gated
by the pin. From the next ``clk`` edge the core holds its reset values: no write
entry, read entry or pending BISnp, the region table and ``CTRL`` cleared, the
counters at 0 and both credit counters at 16. ``host_bisnp_valid``,
``pool_wr_valid`` and ``rdp_hold`` are low. Writes in flight are dropped, and
inputs on the fabric, host, pool and read-path ports are not taken. The fabric,
hosts, pool and read path are reset with the port group.

The core leaves reset at the third ``clk`` edge after ``rst_n`` rises, and inputs
sampled at that edge are taken. The read path is released as in *Integration
notes*, section Resets. ``fab_wr_ready`` stays low until software has written
the region table and set ``CTRL.EN``, and it rises one cycle after ``EN`` is set.

The management domain runs on. The register bridge sees the fall of ``rst_n`` at
most 3 ``hclk`` cycles after it, and from then until some time after the core
leaves reset it treats the core as down. The outcome of an AHB access that needs
the core is as follows, for clock periods in the range given in *Integration
notes*, section Clocks.

* An access while the core is down ends with ERROR after two wait states and is
  not performed. This includes an access in the first cycle after ``rst_n`` rises.
  An access whose address phase is sampled after ``rst_n`` falls but before the
  bridge has seen the fall can take up to 5 wait states before its ERROR, and is
  not performed either.
* An access in progress when ``rst_n`` falls ends with OKAY if the core's answer
  reached the bridge before the reset did, and otherwise with ERROR. A read that
  ends with OKAY returns the value from before the fall. A write that ends with
  OKAY was performed, and one that ends with ERROR may have been. Either way the
  reset clears what it did. No request raised before or during a core reset is
  performed after it.
* An access whose address phase is sampled at least 35 ``clk`` cycles plus 3
  ``hclk`` cycles after ``rst_n`` rises (about 47 ns at the nominal clocks) is
  performed. An earlier one can end with ERROR.

Management reset alone
~~~~~~~~~~~~~~~~~~~~~~

``hresetn`` clears the AHB slave, the state and request of the bridge's ``hclk``
side and its acknowledge synchronizer. The address, data and write flag held in
the bridge have no reset. ``ahb_hreadyout`` is high and ``ahb_hresp`` is OKAY from
the first ``hclk`` edge at which ``hresetn`` is sampled low, and no transfer is
taken while it is low. The core keeps its registers, and traffic goes on with the
region table that it holds.

A request cut by ``hresetn`` is either never performed, or performed once with its
own address and data within 4 ``clk`` cycles of the ``hclk`` edge that cut it,
and always before the next request can rise. A transfer whose address phase is
sampled at the first ``hclk`` edge after ``hresetn`` rises is taken.

Requests that meet
------------------

The table gives the outcome wherever requests can meet on one address or
resource, or says that the order is free. Cycle numbers refer to the match stage
or to the edge at which a port is sampled, as above.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Case
     - Outcome
   * - Completion of line L's tail sampled at the edge that starts the cycle in
       which a write to L is matched (DR-2)
     - The retiring tail does not match. With no other live entry of L, the write
       is allocated free to snoop as the new tail, full or partial.
   * - Completion of a predecessor that releases a chained entry with an empty
       outstanding mask (DR-4)
     - The entry becomes SNOOPED at the edge at which its predecessor retires.
       Pool writes of one line keep accept order whatever the pool credit.
   * - Memory writer and write staging hold the same entry (DR-3)
     - The memory writer skips that entry for the cycle. A word is never read and
       written at one edge.
   * - Read start of L sampled at the edge at which a write to L enters the match
       stage (DR-5)
     - The write stalls in that cycle only. The read is held on that write, or on
       the second FIFO slot if it also holds L.
   * - Read start of L while a write to L is in the second FIFO slot (DR-19)
     - The read is held on that write, which is younger than the head and any
       live entry of L, and follows it to the head and to its entry.
   * - Read start of L while a write to L has been the head since the previous
       cycle, no write to L in the second slot
     - The read is held on the head, also when a live entry of L exists, and then
       on the entry allocated to the head. It does not stall the write. When the
       head is allocated in that cycle, the read is held on the new entry.
   * - Read start of L sampled at the edge at which the completion of L's only
       live entry is sampled, no write to L in the FIFO
     - The read is not held.
   * - Completion of the entry a read is held on, with a successor chained behind
       it (DR-24)
     - The hold moves to the successor at the next edge, and ``rdp_hold[id]``
       stays high.
   * - Write to L accepted after a read of L was held
     - The held read does not stall it while it is held, and a hold that falls
       while the write is in the match stage stalls it as given in `Read start,
       done and hold`_. A full write chains when an entry is free,
       and the hold follows the chain to it. A partial write stalls until no
       entry holds L, or in the ECO revision merges into L's tail when the merge
       rule holds, and the read then returns its bytes. The order of the read's
       data and that write's BISnp at a host is free.
   * - Several reads of L while a write to L is stalled
     - Reads valid and not held when the write entered the match stage stall it,
       and so does a read whose hold falls while the write is there. Later reads
       are held and do not stall it.
   * - Completion of the entry a read is held on, and the read's done, at one
       edge
     - The read entry and its hold clear at the next edge.
   * - Done of a held read
     - The read entry and its hold clear. The read path returns no data for it.
   * - Start and done of one id at one edge
     - Not allowed. If it happens, the start wins.
   * - Two BIRsps for one entry from different hosts at one edge
     - Both bits clear at the next edge. The entry becomes SNOOPED at that edge if
       no other bit remains. The order is free.
   * - BIRsp for a bit that is already clear
     - Ignored, but counted in ``BIRSP_TAKEN``.
   * - Credit pulse and pick in one cycle (host or pool)
     - Both count. A pick needs a credit counted before that cycle, and the
       returned credit serves a pick from the next cycle.
   * - New entry and released entry for one picker in one cycle (DR-6)
     - The new entry is picked. The released entry waits in the round-robin set.
   * - Picker aged while lines are in the ingress FIFO (DR-17)
     - ``fab_wr_ready`` falls in the next cycle. Lines in the FIFO go on, and
       ``fab_wr_ready`` returns after the picker's round-robin pick, as given in
       `Status and parameters`_.
   * - Partial write to L behind a live entry of L, base revision
     - Stalls until no write entry holds L.
   * - Partial write to L from host *h*, L's tail from host *h* and WAITING or
       QUEUED, ECO revision (DR-7)
     - Merged into the tail in that cycle. No entry is allocated, the tail keeps
       its state, link and outstanding mask, and its pool write carries the
       bytes of both writes, the later write's where both are enabled, with the
       OR of both byte enables. The merge goes ahead with no free entry.
   * - Partial write to L from host *g*, L's tail from host *h* other than *g*,
       ECO revision
     - Stalls as in the base revision, also when an older entry of L is from
       host *g*.
   * - Partial write to L whose tail is ISSUED, SNOOPED or SENT, ECO revision
     - Stalls as in the base revision.
   * - Partial write to L matched in the cycle in which L's tail, QUEUED, has its
       first BISnp on a port (it becomes ISSUED at the next edge), ECO revision
     - Merged. The merged bytes are written at the edge at which a BIRsp for that
       BISnp can first clear its bit.
   * - Partial write to L matched in the cycle in which L's WAITING tail is
       released, ECO revision
     - Merged. If the tail becomes SNOOPED at the next edge, the memory writer
       skips it while the merge is in write staging, and the pool write carries
       the merged bytes (DR-3).
   * - Partial write to L whose tail is in write staging (allocated in the
       previous cycle), ECO revision
     - Merged. The macros write the tail's line and then the merged bytes on
       consecutive edges, and ``u_be`` takes the tail's enables in full and then
       ORs the new ones.
   * - Partial write to L whose tail is a chained WAITING entry, ECO revision
     - Merged into the tail, never into its predecessor. The merged bytes reach
       the pool with the tail, after the predecessor's completion.
   * - Several partial writes to L from host *h* in a row, L's tail from host
       *h* and WAITING or QUEUED, ECO revision
     - Each merges into the same tail, one a cycle, in accept order. Base
       revision: each stalls in turn and is allocated after the line empties.
   * - Partial write with no byte enable, ECO revision
     - Merges when the rule holds and writes no byte. It has no pool write of its
       own. Base revision: it stalls behind a live entry of its line, and once
       allocated it reaches the pool with ``pool_wr_be`` zero.
   * - Full write to L behind L's tail from any host, ECO revision
     - Chains as in the base revision and becomes the tail. Later partial writes
       from its host merge into it.
   * - Read start of L registered at the edge at which a partial write to L that
       can merge enters the match stage, ECO revision (DR-5)
     - The write stalls in that cycle only, and the read is held on it. In the
       next cycle the write merges and the read is held on the tail.
   * - Read held on a head that merges, or a read start held on the head in the
       cycle in which it merges, ECO revision
     - The hold moves to the merge target at the next edge. ``rdp_hold`` falls
       only after the target, with the merged bytes, and any successor have
       retired.
   * - Read start of L while L's tail is WAITING or QUEUED, and a partial write
       from the tail's host merges into it later, ECO revision
     - The read is held on the tail and returns the merged bytes too.
   * - ``CTRL.PAR_INJECT`` set while a partial write merges, ECO revision
     - The merge neither takes nor applies the injection. Its bytes get true
       parity, and the next allocated line takes the injection.
   * - Region write and a partial write that merges in the same cycle, ECO
       revision
     - The merged write takes the tail's outstanding mask, whatever the table
       holds.
   * - Region write and a write matched in the same cycle
     - The write takes the old table. From software the order is free.
   * - ``CNT_CLEAR`` and counted events in one cycle
     - The clear wins, and those events are not counted.
   * - ``CTRL`` write and the allocation that takes ``PAR_INJECT`` in one cycle
     - The write wins, and ``PAR_INJECT`` keeps the written value.
   * - Pool completion with a tag that is not SENT
     - Ignored, but counted in ``LINES_RETIRED``.
   * - BISnps to one host for different lines, pool writes for different lines
     - The order is free.
   * - Fabric handshake in the cycle in which ``rst_n`` falls
     - No line is accepted, because ``fab_wr_ready`` is low.
   * - Read start sampled while the core is in reset
     - Not taken. The read path is released as in *Integration notes*, section
       Resets.
   * - AHB access during a core reset, or before the core is up again
     - ERROR, not performed, after the wait states given in `Core reset alone`_.
   * - ``rst_n`` falls while an AHB access waits for the core
     - OKAY if the core's answer reached the bridge before the reset did, and
       otherwise ERROR, as given in `Core reset alone`_. The request is never
       performed after the core reset, and the reset clears what it did.
   * - ``hresetn`` asserted during an AHB write (DR-16)
     - The register is written once with the whole new value, or keeps its old
       value. The transfer ends without a response, as AHB allows during reset.
