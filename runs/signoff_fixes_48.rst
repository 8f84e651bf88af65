Sign-off faults of the first 48-entry layout mended
===================================================

This run has the netlist and outline of ``outline_48.rst`` with the four fixes
that its sign-off asked for: no partial blockages in the final database, an LVT
buffer on every switching port, a hold margin of 20 ps in the clock tree and
routing stages, and a macro clock buffer named apart from its net. The flow ran
from the floorplan to the GDS in just over five minutes on 8 threads. Paths that
touch the macros rest on its typical-only Liberty, used at every corner with a
10% derate, and are estimates.

.. image:: img/signoff_fixes_48.png
   :width: 400

Results
-------

The placement, port buffer, slack, routing, antenna, grid and macros checks of
sign-off passed. Setup and hold passed in both modes at every corner:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``outline_48``
     - This run
   * - sign-off setup WNS at SS, ``func``
     - +53.8 ps
     - +63.1 ps
   * - sign-off hold WNS at FF, ``func`` and ``shift``
     - -1.9 ps
     - +7.2 ps
   * - sign-off setup WNS at SS, ``shift``
     - not read
     - +7.64 ns
   * - ports without a buffer
     - 185
     - 0
   * - cells not in rows
     - 12,044
     - 0
   * - flow setup WNS at SS, hold WNS at FF
     - +46.11 ps, +4.04 ps
     - +56.40 ps, +9.27 ps
   * - hold buffers (clock tree and routing stages)
     - 6,868
     - 10,595
   * - cells, SLVT share
     - 66,628, 2.1%
     - 72,169, 2.2%
   * - cell area, final utilization
     - 12,261 um2, 58%
     - 12,688 um2, 60%
   * - clock insertion and skew at SS
     - 240.0 ps, 52.1 ps
     - 229.6 ps, 52.3 ps
   * - clock insertion and skew at FF
     - 159.2 ps, 30.6 ps
     - 151.5 ps, 31.1 ps

The worst setup path at SS is still the 32-bit increment of a counter, and the
worst hold path at FF runs from ``fab_wr_data`` into the ingress FIFO. With the
fast corner alone loaded, the flow read the same hold figure as with both
(+9.27 ps), so the input paths no longer hide behind the slow driver.

A new fault
-----------

The electrical check failed on slew at SS in both modes::

   fail slew/func/SS: 11 pins over; worst hold19174/Y 0.3978 ns (at most 0.32), hold19173/Y 0.3933 ns (at most 0.32)

The eleven pins are outputs of BUFx2 hold buffers that the routing stage added
after its last design repair. Each drives the net of one byte enable, which
reaches two or three macros (for byte enable 34, ``wdata_in[34]`` of ``u_be``,
``wmask_in[16]`` to ``wmask_in[23]`` of ``u_data4`` and ``wmask_in[34]`` of
``u_parity``). The wider hold margin put buffers on these nets, which met hold
with less than 20 ps before. The flow read the same slews after extraction
(399.7 ps at hold19174/Y), and global routing estimates on the clock tree
database showed hold buffers of that stage up to 466 ps, which the routing
stage's repair had mended. The routing stage now repairs the design again after
its hold repair, and the final stage reports slew, capacitance and fanout
violators.

Not checked
-----------

The routing check of sign-off passed, and its clock check did not finish on
this layout before the next run replaced it. The wider margin cost about 3,700 more hold buffers.
A hold repair that sees the fast driving cell at the fast corner would need
fewer, and was not tried.
