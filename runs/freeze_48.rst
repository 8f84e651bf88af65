Head address registers at RTL freeze
====================================

This run takes the RTL at commit a089eb5, the frozen RTL, through synthesis and
every layout stage with the flow of ``hold_margin_48`` (M8 straps of the macro
grid 0.6 um wide, hold margin 15 ps). Synthesis gave 54,361 cells with 10,202
registers. The flow ran from synthesis to the GDS in about six minutes on 8
threads. Paths that touch the macros rest on the macro's typical-only Liberty,
used at every corner with a 10% derate, and are estimates.

.. image:: img/freeze_48.png
   :width: 500

Diagnosis
---------

The placement stage of the RTL at 9f704be, which held its reads on the second
FIFO slot, reported at SS with ideal clocks::

   worst slack max -62.26
   tns max -5321.17

and 310 of the 315 failing endpoints started at one flip-flop::

   u_ingress.read_slot_copy$_SDFFE_PP0P_/CLK (SDFHx4_ASAP7_75t_SL)
     46.20 ^ ... QN, 4 inverters to 108.13, AO22x2 (slot select) 152.24,
     3 buffers over 62 loads to 250.79, ... 1006.94 at
     u_tracker.g_write[6].state_q[2]/D, required 944.67

The read pointer copy selected the head between the two slots, and the select
and its buffering took about 150 ps before the address reached the comparators
of the 48 write and 16 read entries. The other five endpoints were the debug
window and two read start registers, all within 25 ps. The routed layout of that
RTL met setup only after the repair that follows the clock tree.

Fix
---

The head's address and host are registers of their own in the ingress FIFO,
loaded whenever the head changes, from the incoming line or from the last line
pushed. The second slot's address is the last one pushed. The slots keep only
data and byte enables, so synthesis gives the same register count (DR-26).

Results
-------

Flow figures are from the stage reports at SS and FF in ``func``, timed with both
corners in one session.

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL 9f704be (``hold_margin_48``)
     - RTL a089eb5 (this run)
   * - synthesis cells, registers
     - 54,557, 10,202
     - 54,361, 10,202
   * - placed setup WNS, TNS at SS
     - -62.26 ps, -5,321 ps
     - +67.18 ps, 0
   * - setup WNS after the clock tree
     - not recorded
     - +16.40 ps
   * - routed setup WNS at SS, after extraction
     - +55.11 ps
     - +55.40 ps
   * - routed hold WNS at FF, after extraction
     - +8.44 ps
     - +10.67 ps
   * - global route
     - 0 overflow
     - 0 overflow (2,505 gcell edges over the adjusted capacity)
   * - router DRC markers, antenna violations
     - 0, 0
     - 0, 0
   * - cells, SLVT share
     - 69,203, 3.4%
     - 70,083, 1.7% (1,199 cells)
   * - cell area, final utilization
     - 12,407 um2, 59%
     - 12,501 um2, 59%
   * - clock insertion and skew at SS
     - 228.0 ps, 51.7 ps
     - 228.6 ps, 53.7 ps
   * - clock insertion and skew at FF
     - 150.1 ps, 33.7 ps
     - 151.8 ps, 37.8 ps

The placed netlist and the routed netlist are both equivalent to the RTL. The
floorplan check passed all of its items, with a starting utilization of 51.4%,
and scan shift passed through all 16 chains (15 of 671 cells on ``clk`` and one
of 135 on ``hclk``). The four-state check found every control output known after
reset. All twelve testbench runs pass on this RTL in Verilator and in the
four-state simulator.

The congestion map of the global route around the macro array, made by
``scripts/picture.tcl`` from the placed DEF, has red for the most used gcells.
The tracker band west of the array and the rows just north and south of the two
macro rows are the most used, and the channels between the macro columns stay
among the least used.

.. image:: img/congestion_freeze_48.png
   :width: 500

Cells by unit
-------------

From a synthesis that keeps the units apart (55,190 cells in all, against
54,361 flat):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Area (um2)
   * - ``sbe_tracker``
     - 32,343
     - 4,257
     - 4,508.0
   * - ``sbe_snoop_unit`` (eight)
     - 8,186
     - 1,184
     - 985.5
   * - ``sbe_region_table``
     - 4,090
     - 808
     - 575.8
   * - ``sbe_linebuf`` (ten macros)
     - 2,803
     - 1,225
     - 2,764.0
   * - ``sbe_mem_writer``
     - 2,594
     - 771
     - 387.3
   * - ``sbe_ingress``
     - 2,169
     - 1,256
     - 482.2
   * - ``sbe_counters``
     - 1,895
     - 432
     - 265.0
   * - ``sbe_reg_bridge``
     - 551
     - 175
     - 81.2
   * - ``sbe_regs``
     - 271
     - 43
     - 35.8
   * - ``sbe_ahb_slave``
     - 198
     - 49
     - 25.9
   * - ``sbe`` (top glue) and ``sbe_reset_sync``
     - 90
     - 2
     - 9.2

The macro area counts in ``sbe_linebuf``.

Sign-off
--------

The third whole sign-off run (``signoff_third.rst``) judged this layout with the
testbench of commit 451b85e and gave SIGNOFF PASS, with setup at SS +66.5 ps,
hold at FF +8.7 ps in both modes and 28 of 30 mutants caught.
