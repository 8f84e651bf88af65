Integration notes
=================

``sbe`` is one of the four broadcast engines of the switch, one for each
memory-pool port group. It is a flat hard block with its fabric ingress on the
west edge, the pool port on the east edge, the eight host channels on the north
edge, and the read path, AHB-Lite and scan on the south edge. The clock and reset
pins stand at the southwest corner, where the switch's clock spine drops them.
The die outline is given in *Zinderel-SBE design specification*, section Cell
count and outline, and the ports and their protocols in *Ports, protocols and
registers*.

Reset sequencing
----------------

The fabric, the hosts, the pool and the read path of the port group are reset
together with ``rst_n``. The read path is released from reset no earlier than
``rst_n``, and it sends its first ``rdp_start_valid`` no earlier than the edge at
which the core leaves reset, given in *Ports, protocols and registers*, section
Core reset alone. A start sampled at that edge is taken and one sampled earlier is
lost.

``rst_n`` is released by the port group's reset controller in step with ``clk``,
so that its rising edge meets the recovery time of the reset synchronizer. If it
is released without that timing, the synchronizer can take one more edge, and the
read path must then wait one edge more.

``hresetn`` follows the AHB rules. It can be asserted at any time and is released
on an ``hclk`` edge.

Each reset can be applied alone, and neither needs a minimum width. ``rst_n``
must meet the minimum pulse width of the synchronizer's asynchronous clear, and
``hresetn`` acts at every ``hclk`` edge at which it is sampled low. A core reset alone leaves the management domain
serving AHB with ERROR responses until the register bridge sees the core up
again, and a management reset alone leaves traffic running with the region table
that the core holds. The outcomes of accesses around each reset are given in
*Ports, protocols and registers*, section Resets.

After a core reset, software writes the region table and then sets ``CTRL.EN``.
The engine accepts no write until then. An access made too soon after the reset
ends with ERROR and is repeated.

Credits
-------

The parameters ``HOST_CREDITS`` and ``POOL_CREDITS`` are 16. Each host's BISnp
queue and the pool's write queue hold at least 16 entries. A receiver returns a
credit, as a one-cycle pulse, only for a slot that it frees, never more than it
has received, and none after a reset. The credit counters start full after a core
reset, so no credit pulse is expected then.

For one line per ns with every host sharing every line, the credit loops must
close within 16 cycles.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Receiver
     - Transfer on the port
     - Credit sampled by the engine no later than
   * - host *h*
     - BISnp in cycle *s*
     - edge *s* + 13
   * - pool
     - pool write in cycle *p*
     - edge *p* + 11

A slower loop lowers the rate to 16 lines over the loop length. The entries set a
second limit: a write is accepted, snooped, written and completed in fewer than
``WRITE_ENTRIES`` cycles for the full rate. BIRsps and completions are always
taken and need no credit.

Read path
---------

The read path reports every read of the pool that it starts and finishes, with
ids from 0 to 15. It uses an id again only after its done has been sampled. It
takes the pool data of a read no earlier than the second edge after its start was
sampled, and only while it samples ``rdp_hold[id]`` low. Data taken earlier is
discarded. A held read can wait for as long as full writes keep chaining onto its
line. The rules are given in *Ports, protocols and registers*, section
Read start, done and hold.

Clocks at the boundary
----------------------

``clk`` enters at the southwest corner pin. The block's clock tree is built from
that pin, with an insertion delay of at most 350 ps and a skew of at most 80 ps.
The clock tree run of the layout flow reports the insertion delay at each corner,
and the switch top balances the four engines with that figure.

``hclk`` is asynchronous to ``clk``. The two meet only in the register bridge,
through two-flop synchronizers, and the top must not time paths between them.
Neither clock is divided from the other at the boundary. The bridge's handling of
a core reset holds for ``hclk`` periods from 2 to 7.5 ``clk`` periods, and the
nominal ratio is 4. In scan shift both clocks run at 10 ns.

Port budgets count from the mean clock arrival at the block's registers, as
listed in *Ports, protocols and registers*, section Ports. The top's own paths to
the pins meet the outside share of each budget.

Power
-----

The block's supply pins are its M9 straps, VDD and VSS. The M8 straps below them
join the M1 and M2 rails through sparse via stacks. The top connects its grid to
every M9 strap.

The block's static IR drop is held within 3% of 0.7 V, 21 mV per rail, measured
from its M9 pins with each macro counted at 2 mW. This is the block's share. The
drop of the top's grid up to those pins adds to it and is budgeted by the top.
The block draws about 40 mW at one line per ns, 20 mW of it in the macros, and the
power from the activity of the sustained workload run replaces this estimate.

Scan
----

The block has full scan with 16 chains. Chains 0 to 14 are clocked by ``clk`` and
chain 15 by ``hclk``, each from ``scan_in[i]`` to ``scan_out[i]``. ``scan_en`` and
``scan_mode`` are both high in shift and both low in functional mode. ``scan_en``
is also the test enable of every clock gate, and ``scan_mode`` bypasses the core
reset synchronizer. ``rst_n`` and ``hresetn`` are held high during shift. The
stitching run records the length of each chain.

Revisions and hand-off
----------------------

Two revisions ship, because merging a partial write depends on the switch
customer's approval of the ordering rule. The base revision stalls a partial write
behind a pending write to its line, and the ECO revision merges it into that entry
when it comes from the same host and the entry's snoops have not been issued.
Both have the same pins, macros, clock tree and power grid, and
``PARAMS`` [31:24] reads 0x01 or 0x02.

Each revision is handed to the switch top with:

* the GDS,
* the LEF abstract,
* Liberty timing models of ``func`` at SS and FF,
* the netlist,
* the SPEF,
* the constraints of both modes,
* the run records, and for the ECO revision the count of moved cells.
