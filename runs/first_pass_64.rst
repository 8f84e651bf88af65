First pass with 64 write entries
================================

The first netlist had ``WRITE_ENTRIES`` = 64. Its core was 187.92 x 125.28 um
(die 192.24 x 129.60 um), at 52.2% starting utilization from 9,940 um2 of cells
with their scan flops and 2,341 um2 of macros. The flow reached the GDS with no
router DRC marker and no antenna violation, but missed setup at SS. Figures are
from the flow's own report after extraction, with both corners in one session.
Paths that touch the macros rest on its typical-only Liberty, used at every
corner with a 10% derate, and are estimates.

.. image:: img/first_pass_64.png
   :width: 400

Report lines
------------

From ``final_timing.rpt``::

   worst slack max -27.36
   tns max -110.44
   worst slack min -2.04
   Startpoint: g_snoop[0].u_snoop.pick_index[5]$_DFFE_PP_
   Endpoint: g_snoop[0].u_snoop.bisnp_addr[19]$_DFFE_PP_
      12    7.48  119.71   94.37  789.82 ^ rebuffer5944/Y (INVx1_ASAP7_75t_L)
                               -27.36   slack (VIOLATED)
   Startpoint: u_linebuf.stage_be[33]$_DFF_P_
   Endpoint: u_linebuf.u_be.u_ram (rising edge-triggered flip-flop clocked by clk)
                                 -2.04   slack (VIOLATED)

From the clock report::

   PASS slow: insertion 255.0 ps (limit 350) at u_linebuf.u_data5.u_ram/rclk, skew 61.7 ps (limit 80)
   PASS fast: insertion 166.8 ps (limit 350) at u_tracker.g_write[22].addr_q[20]$_DFF_P_/CLK, skew 37.1 ps (limit 80)

Diagnosis
---------

The five worst setup paths start at a snoop unit's ``pick_index`` (four) or the
memory writer's ``pick_index`` (one) and end at the register that takes the
entry's address. The index is decoded and drives the 64-to-1 address read that
spans every entry of the tracker, then the result returns to the output register
in the north band. The path has 15 cells and 963 ps of data delay. The decode
takes 465 ps of it, from the register's output to the last inverter before the
multiplexer, where INVx1 cells from repair drive up to 12 loads or 14 fF at slews
of 120 to 136 ps.

The hold miss is at the write data of ``u_be`` at FF, where the macro clock
arrives 42 ps after the clock of its staging register against the macro's 50 ps
hold time.

Follow-up
---------

The 48-entry netlist, chosen for its cell count, replaced this one. Its address
read has 48 inputs in place of 64, and the outline was derived again for it. The
same path then had 107 ps of slack at SS (see ``outline_48.rst``), so neither the
RTL nor the placement of the snoop-unit registers was changed for it.

.. list-table::
   :header-rows: 1

   * - Figure
     - 64 entries
     - 48 entries, first run
   * - setup WNS at SS
     - -27.36 ps
     - +46.11 ps
   * - setup TNS at SS
     - -110.44 ps
     - 0
   * - hold WNS at FF
     - -2.04 ps
     - +4.04 ps
   * - snoop address path at SS
     - -27.36 ps
     - +107.44 ps

Not checked
-----------

Sign-off was not run on this layout, and the shift mode was not timed. The hold
figure came from the two-corner session, which was later found to be optimistic
on input paths (see ``outline_48.rst``).
