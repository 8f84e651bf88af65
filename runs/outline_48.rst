48 write entries on the derived outline
=======================================

The netlist is the synthesis of the RTL at d99edfe, with ``WRITE_ENTRIES`` = 48
(54,909 cells, 10,202 registers). Its cells take 8,565 um2 with their scan flops
and the macros 2,341 um2, which at 52% and 3:2 gives a core of 177.4 x 118.2 um.
On the macro grid of 0.432 um in x and 2.16 um in y the core is 177.984 x
118.80 um (51.6%, ratio 1.498) and the die 182.30 x 123.12 um. The floorplan
check passed, and the flow reached the GDS in under six minutes on 8 threads.
Paths that touch the macros rest on its typical-only Liberty, used at every
corner with a 10% derate, and are estimates.

.. image:: img/outline_48.png
   :width: 400

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup WNS and TNS at SS, after extraction
     - +46.11 ps, 0
   * - hold WNS at FF, after extraction
     - +4.04 ps
   * - router DRC markers, antenna violations
     - 0, 0
   * - global route overflow
     - 0 (2,341 gcell edges over the adjusted capacity, all with free tracks)
   * - clock insertion and skew at SS
     - 240.0 ps, 52.1 ps
   * - clock insertion and skew at FF
     - 159.2 ps, 30.6 ps
   * - SLVT share
     - 2.1% (1,432 of 66,628 cells)
   * - cell area, final utilization
     - 12,261 um2, 58%

The snoop address path that failed the 64-entry run had 107.44 ps of slack at
SS, and the worst setup path was the 32-bit increment of counter 0.

Sign-off
--------

The layout subset of sign-off (slack, electrical, clocks, placement, routing,
antenna, grid and macros) found four faults of the layout::

   fail legal: check_placement: placed in rows (12044): PHY_EDGE_ROW_100_1_Right_999, ...
   fail port_buffers: 185 ports meet logic with no buffer or pad between: ahb_haddr[0], ...
   fail hold/func/FF: -0.001906 ns (at least 0), rdp_start_addr[7] to u_tracker.start_addr_q[7]$_DFF_P_/D
   fail hold/shift/FF: -0.001906 ns (at least 0), rdp_start_addr[7] to u_tracker.start_addr_q[7]$_DFF_P_/D
   [WARNING STA-1652] .../SS.spef line 2703182, pin u_linebuf_u_data0_u_ram_clock:10 not found.

Setup at SS passed with 53.8 ps in ``func``. The antenna, grid, macros and
routing checks passed, apart from pending rows under which nothing fails any
more.

Diagnosis and fixes
-------------------

The final DEF carried the partial placement blockages of the macro channels, the
row gap and the ECO band. A fresh ``check_placement`` reads a partial blockage as
a full one, so every cell beneath them failed. The final stage now removes them
before the fill, the check and the final database. The placed DEF keeps them for
the floorplan check.

Input ports drove registers and logic directly, and 185 of them failed the
electrical check. The placement stage now puts an LVT buffer (BUFx2) on every
switching port after timing-driven placement. Left to its default, the command
chose an SLVT buffer.

The hold miss is on an input path. The stages time both corners in one session,
where the inputs' driving cell keeps its slow timing at the fast corner. The
same layout with only the fast corner loaded timed this endpoint at -4.84 ps,
against +5.20 ps with both, so input paths were about 10 ps shorter than the
repair saw. The hold margin of the clock tree and routing stages went from 10 to
20 ps to cover that difference.

The macro clock buffer that the clock tree stage adds had the same name as its
net (``u_linebuf_u_data0_u_ram_clock``). The SPEF reader took the net's nodes
for pins of the buffer, so 235 parasitic lines of the ten macro clock nets were
dropped in each corner. The buffer is now named ``..._clock_buffer``.

Not checked
-----------

The clock check of sign-off did not finish on this layout, and the equivalence
of its netlist was not checked.
