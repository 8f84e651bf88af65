Integration notes
=================

``sbe`` is one of the four broadcast engines of the switch, one for each
memory-pool port group. It is a flat hard block with its fabric ingress on the
west edge, the pool port on the east edge, the eight host channels on the north
edge, and the read path, AHB-Lite and scan on the south edge. The clock and reset
pins stand at the southwest corner, where the switch's clock spine drops them.
The ports and their protocols are given in *Ports, protocols and registers*, and
the floorplan and its derivation in *Zinderel-SBE design specification*.

Two revisions ship, base and ECO. They share the outline, the pins, the macros,
the clock tree and the power grid, so they are placed and connected alike. What
differs is given in `Revisions`_.

Placement
---------

The block is placed unrotated, with the fabric pins facing west. Its origin is
the lower left corner of the die.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Size (um)
     - Area (um2)
   * - die, the LEF abstract's ``SIZE``
     - 182.304 x 123.12
     - 22,445
   * - core, 2.16 um inside the die on every side
     - 177.984 x 118.80
     - 21,144

The block uses M1 to M7 for signals and M8 and M9 for its power grid. The
abstract carries the block's own shapes on M1 to M9 as obstructions. The top
routes no signal over the block and keeps its own cells outside the die outline. Its power grid
joins the block's M9 straps from above (see `Power`_).

Pins
----

The block has 1,952 signal pins and the two supply pins ``VDD`` and ``VSS``.
Every signal pin is on the die edge, on M4 on the west and east edges and on M5
on the north and south edges.

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 68

   * - Edge
     - Layer
     - Pins
     - Groups
   * - West
     - M4
     - 627
     - ``fab_``
   * - East
     - M4
     - 641
     - ``pool_``
   * - North
     - M5
     - 488
     - ``host_``, 61 pins per host in its own eighth of the west 60% of the edge,
       host 0 at the west end
   * - South
     - M5
     - 196
     - ``clk``, ``rst_n``, ``hclk`` and ``hresetn`` at the west end, then
       ``rdp_`` (72), ``ahb_`` (86) and ``scan_`` (34)

Every output except ``fab_wr_ready`` comes straight from a register.
``fab_wr_ready`` is its register ANDed with ``rst_n``.

Views
-----

``make views`` writes each revision's views into the ``views`` folder of that
revision's build folder (``build/sbe`` for the base, ``build/sbe_eco`` for the
ECO), from the revision's routed database ``6_final.odb``. It builds the base
and, when ``make eco`` has produced the ECO's database, the ECO as well, and says
so when it has not. ``make views-eco`` fails while that database is missing.
``make revision-views REVISION_DIR=FOLDER`` builds the views of one folder.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents and how it is made
   * - ``sbe.gds``
     - the layout, merged with the kit's cell layouts by the final stage. The
       ten macros are empty cells, because the kit has no layout for them.
   * - ``sbe.lef``
     - the abstract of the routed block, with its pins, supply straps and
       obstructions
   * - ``sbe.v``
     - the netlist of the routed block without fill and tap cells
   * - ``sbe_SS.lib``, ``sbe_TT.lib``, ``sbe_FF.lib``
     - timing models of ``func``, each written in a session that loads only its
       own corner, so that no corner borrows another's clock-to-output. The
       constraints of that session set no driving cell, because the top times
       its own drivers and a driving cell would be counted into every arc.
   * - ``sbe_SS.spef``, ``sbe_TT.spef``, ``sbe_FF.spef``
     - the parasitics of the routed block, extracted in each corner's session.
       ASAP7 has one set of extraction rules, so the three carry the same wires.
   * - ``sbe_func_SS.sdc`` to ``sbe_shift_FF.sdc``
     - the constraints of each mode at each corner, standing alone (see
       `Port budgets`_)
   * - ``sbe.manifest``
     - the SHA-256 sum of every file above

The models cover ``func``. Scan shift at 100 MHz is timed at the top from the
netlist, the SPEF and the ``shift`` constraints. The model leaves out the
exceptions between ``clk`` and ``hclk``, which end inside the block and touch
no pin.

``make views`` ends with ``scripts/check_views.py``, which fails the target on
any of these:

* a view is missing or empty;
* the LEF does not read in OpenROAD with the technology LEF, its size is not the
  die's, or its signal pins do not match the netlist's ports;
* a Liberty model does not load in OpenSTA, or has no setup or clock-to-output
  arcs;
* the SPEF leaves a loaded net of the netlist unannotated;
* a delivered SDC sources a file, leaves an endpoint unconstrained in a plain
  OpenSTA session with the kit's Liberty, the netlist and the SPEF, or gives a
  worst slack more than 1 ps from that of the project's own constraints (setup
  and hold, overall and on input and output paths);
* the worst setup slack at SS and hold slack at FF of ``func``, as the views
  sessions time the written SPEF, differ by more than 0.1 ps from those of the
  layout timed at each corner in a session of its own without input drivers,
  as the views are (``reports/final_setup_SS.rpt`` and
  ``reports/final_hold_FF.rpt`` in the revision's build folder), or by more
  than 2 ps as OpenSTA times the delivered views. The two timers differ in
  their delay calculation on the same parasitics: by 0.55 ps in setup and
  0.23 ps in hold on the base of release 1.3, by 1.19 ps on the ECO of release
  1.2 (record ``eco_contained``), and by 2.07 ps on the ECO of release 1.0,
  whose check failed on this item (``runs/views.rst``).

The record of the base revision's views, with sizes and the results of these
checks, is in ``runs/views.rst``.

Clocks
------

``clk`` enters at the southwest corner pin, and the block's tree is built from
that pin. The specification's targets are an insertion delay of at most 350 ps
and a skew of at most 80 ps. The top balances the four engines with the mean
clock arrival given in `Port budgets`_.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - ``clk``
     - SS
     - FF
     - Limit
   * - insertion delay, pin to the latest register, base
     - 228.4 ps
     - 157.4 ps
     - 350 ps
   * - insertion delay, ECO
     - 231.0 ps
     - 157.4 ps
     - 350 ps
   * - skew over every register and macro clock pin, base
     - 68.6 ps
     - 52.6 ps
     - 80 ps
   * - skew, ECO
     - 70.1 ps
     - 52.1 ps
     - 80 ps

These figures are from ``make clock-check`` on the final layouts of records
``shift_case`` (base, flow at commit 7698c54) and ``eco_route_first`` (ECO,
flow at commit e56ceb1), without the derates for variation. The
macros are clocked ahead of their staging registers by design and are the
earliest clock pins, so they set the skew.

``hclk`` is asynchronous to ``clk``. The two meet only in the register bridge,
through two-flop synchronizers, and the top must not time paths between them.
Neither clock is divided from the other at the boundary. The bridge's handling of
a core reset holds for ``hclk`` periods from 2 to 7.5 ``clk`` periods, and the
nominal ratio is 4. In scan shift both clocks run at 10 ns.

Resets
------

The fabric, the hosts, the pool and the read path of the port group are reset
together with ``rst_n``. The read path is released from reset no earlier than
``rst_n``, and it sends its first ``rdp_start_valid`` no earlier than the edge at
which the core leaves reset, given in *Ports, protocols and registers*, section
Core reset alone. A start sampled at that edge is taken and one sampled earlier is
lost.

``rst_n`` is released by the port group's reset controller in step with ``clk``,
so that its rising edge meets the recovery time of the reset synchronizer. If it
is released without that timing, the synchronizer can take one more edge, and the
read path must then wait one edge more. ``rst_n`` must meet the minimum pulse
width of the synchronizer's asynchronous clear. In the constraints its arrival is
bounded by one core period, with no hold or removal check.

``hresetn`` follows the AHB rules. It can be asserted at any time, is released on
an ``hclk`` edge, and acts at every ``hclk`` edge at which it is sampled low. It is
timed as an AHB input.

Each reset can be applied alone. A core reset alone leaves the management domain
serving AHB with ERROR responses until the register bridge sees the core up
again, and a management reset alone leaves traffic running with the region table
that the core holds. The outcomes of accesses around each reset are given in
*Ports, protocols and registers*, section Resets.

After a core reset, software writes the region table and then sets ``CTRL.EN``.
The engine accepts no write until then. An access made too soon after the reset
ends with ERROR and is repeated.

Port budgets
------------

Each budget is the outside share of the period, counted from the mean clock
arrival at the block's registers. The top's paths to and from the pins must fit
in that share at every corner, with the top's own drivers and wires.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Interface
     - Outside (ps)
     - Ports
   * - fabric (west)
     - 400
     - ``fab_``
   * - host channels (north)
     - 550
     - ``host_``
   * - pool port (east)
     - 450
     - ``pool_``
   * - read path (south)
     - 450
     - ``rdp_``, and ``scan_in`` and ``scan_out`` of chains 0 to 14
   * - AHB-Lite (south)
     - 2000 of 4000
     - ``ahb_``, ``hresetn``, and ``scan_in[15]`` and ``scan_out[15]``

The project's constraints find that mean in the layout itself, through procedures
of the sign-off installation, which the switch top does not have. The delivered
SDC carries the result as numbers instead, one file for each mode and corner. It
names the register whose clock arrival is nearest the mean, and gives that
register's early and late arrival under the 5% derates. OpenSTA counts a
maximum delay from the late arrival and a minimum delay from the early one, so
an input delay of 400 ps is written as 400 ps plus the late arrival for setup,
and an output delay as 400 ps less it. Every output is loaded with 10 fF, and
no driving cell is set.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Corner
     - ``clk`` mean
     - ``clk`` early
     - ``clk`` late
     - ``hclk`` mean
     - ``hclk`` early
     - ``hclk`` late
   * - SS
     - 196.2
     - 180.3
     - 212.0
     - 53.6
     - 49.0
     - 58.2
   * - TT
     - 156.0
     - 144.3
     - 167.8
     - 44.1
     - 40.5
     - 47.7
   * - FF
     - 135.5
     - 125.8
     - 145.2
     - 39.2
     - 36.2
     - 42.2

The figures are in ps, from the base revision's views of the final layout of
record ``shift_case``, timed by OpenSTA on the delivered netlist and SPEF.
The ECO's views (record ``eco_route_first``) read a ``clk`` mean of 200.4, 159.1 and 137.9 ps.
The ECO revision's views carry their own figures in the same form. They are the same in ``func`` and ``shift``, because both modes see the
same tree. Sign-off's report gives a mean of 203.6 ps at SS, 7.5 ps above the delivered
figure, on the same parasitics; how its mean is taken was not traced. The delivered SDC and
SPEF agree with each other, which is what the top's timing needs.

The block keeps a hold margin for the top: after the 8 ps hold uncertainty, its
worst hold slack at FF at sign-off is +8.0 ps for the base (record
``shift_case``) and +8.0 ps for the ECO (record ``eco_route_first``), both in
``func`` and ``shift``. Timed without input drivers, as the delivered views are,
the base reads +8.0 ps and the ECO +5.3 ps, the latter on ``fab_wr_data[230]``
into a FIFO slot, a port path that the top's own driver lengthens. The layout gives each endpoint
whose hold slack at FF is still under 8 ps, on parasitics extracted as sign-off
extracts them, a delay cell of its own, so that a top whose clock reaches ``clk`` with another slew, or whose flat
timing reads the block's wires beside its own, can read hold inside the block up
to about 6 ps worse than the block alone and still meet it. The top should
still time hold flat at FF with the delivered netlist and SPEF, not only against
the Liberty model, and repair any miss on a port path at its own side of the
ports. A miss inside the block, on a scan-in pin or a register's data pin,
cannot be mended at the top; it needs another delay cell in the block's routed
database. In release 1.0 the margin was +3.4 and +2.4 ps; larger margins in the
block's own hold repairs did not raise it (record ``hold_margin_top``).

In ``shift`` the block's constraints, which sign-off reads, and the delivered
ones hold ``scan_en`` at 1 on the scan flip-flops and at 0 on the clock gates,
rather than at 1 on the port. OpenSTA passes no clock through an ICG cell whose
SE is held at 1, and would leave the registers behind every clock gate untimed.
The gates pass the clock by the same arc with SE at 0, and ``scan_en`` drives
nothing else. A top that times ``shift`` with ``scan_en`` held on its own port
must hold the block's SE pins in the same way.

Power
-----

The block's supply pins are its M9 straps, 22 for ``VDD`` and 23 for ``VSS``,
each 1.2 um wide and running north to south over the core, the straps of each
rail on a pitch of 7.992 um. The M8 straps below them join the M1 and M2 rails through sparse via
stacks. The top connects its grid to every M9 strap.

The specification allows a static IR drop of 3% of 0.7 V, 21 mV, on each rail,
with each macro counted at 2 mW. The drops of the block and of the top's grid
above it add, so the limit is shared between the two levels. Sign-off measured
the base from its M9 pins at 1.12% on ``VDD`` and 1.26% on ``VSS``, and the ECO
at 1.12% and 1.27% (records ``shift_case`` and ``eco_route_first``). Under the block's load, the
top's grid must therefore deliver the supply to the block's M9 pins with at most
1.88% (13.2 mV) of drop on ``VDD`` and 1.73% (12.1 mV) on ``VSS``, taking the
larger drop of the two revisions.

Sign-off's power on the sustained workload run at TT is 97.4 mW for the base,
of which the macros' Liberty gives 75.6 mW, and 97.9 mW for the ECO. The drop
figures count the macros at 2 mW each, as the specification asks, not at their Liberty power.

Estimates
---------

The ``fakeregfile_64x64`` macro has a typical view only. Every corner times it
with that view and twice the cell derate (10%), so every figure that rests on a
path into or out of a macro is an estimate. These are the setup and hold slack of
the macro paths inside the block and the power and IR drop figures above.

Scan
----

The block has full scan with 16 chains. Chains 0 to 14 are clocked by ``clk`` and
chain 15 by ``hclk``, each from ``scan_in[i]`` to ``scan_out[i]``. ``scan_en`` and
``scan_mode`` are both high in shift and both low in functional mode. ``scan_en``
is also the test enable of every clock gate, and ``scan_mode`` bypasses the core
reset synchronizer. ``rst_n`` and ``hresetn`` are held high during shift.

Chains 0 to 14 hold 671 scan flip-flops each and chain 15 holds 135. Every scan
cell takes ``SI`` and drives ``QN``, so ``scan_out[i]`` gives the complement of
the bit shifted into ``scan_in[i]`` 671 (or 135) edges earlier. The order of the
cells within a chain follows the clock leaves of the layout (see *Zinderel-SBE
design specification*, section Clock tree, scan and power) and is taken from the
delivered netlist.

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

Revisions
---------

Both revisions ship, because merging a partial write waits for the switch
customer's approval of the ordering rule. The top instantiates one or the other,
with the same pins, views and placement.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - Base
     - ECO
   * - partial write behind a pending write to its line
     - stalls until no write entry holds the line
     - merges into the line's tail entry when the source host matches and no
       BISnp of that entry has left, and stalls otherwise
   * - ``PARAMS`` [31:24]
     - 0x01
     - 0x02
   * - cells added
     - none
     - 552 cells and one flip-flop in synthesis (record ``eco_synth``). In the
       layout 2,081 cells added, 372 of them by repair, 11 by the repair on
       extracted routes and 17 delay cells for the top's hold margin, and 153
       removed, most in the tracker band (record ``eco_route_first``). The
       flip-flop sits on an existing clock leaf and on the scan chain of
       ``scan_in[6]``, which it lengthens to 672 cells.
   * - existing cells moved
     - none
     - 0 (at most 400)
   * - build folder of the views
     - ``build/sbe/views``
     - ``build/sbe_eco/views``
   * - nets routed again against the base
     - none
     - 9,328 by sign-off's count (goal 10,000)
   * - sign-off setup at SS and hold at FF
     - +78.5 ps, +8.0 ps
     - +24.3 ps, +8.0 ps

The outline, the pins, the macros, the clock tree and the power grid are frozen
for the ECO, so `Placement`_, `Pins`_ and the supply straps in `Power`_ hold for
both. The ECO adds no port, so its constraints differ from the base's only in
the clock arrival figures that its own views carry.
