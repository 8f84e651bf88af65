Functional ECO layout
=====================

This run takes the ECO revision (``eco/rtl.patch`` of commit 686bd5b, synthesized
by ``make eco-synth`` as in record ``eco_synth``) into the routed database of
``freeze_48`` with ``make eco`` at commit 6adbb10, on 4 threads. The ECO stage
took 570 s, and the whole target with GDS and pictures 12 minutes. The layout was
judged with ``signoff run signoff/sbe_eco.toml --only
frozen,placement,routing,slack`` and the project's own checks. Paths that touch
the macros rest on their typical-only Liberty, so their figures are estimates.

.. image:: img/eco_merge.png
   :width: 500

The picture shows the ECO rows (blue frame) between the tracker band and the
first macro column, with the cells that the ECO added in red. The merge
candidates, the 48-way OR and the encoder sit in the tracker band beside the
write hit, as the specification places them, and only 18 added cells landed in
the ECO rows.

Netlist update
--------------

The patched netlist first took the base's scan flops and chains. The layout
tool's netlist update then reported::

   [INFO ECO-0020] Of 43632 inputs of registers, blocks and output ports 86 get another signal.
     1253 gates of the new netlist come, 0 signals are mended by a few gates, 380 inputs of gates
     move. The solver proved 10852 nets equal and gave up on 0.
   [INFO ECO-0023] Of 74326 cells 353 go and 1868 come; 325 pins of cells that stay change nets;
     4438 nets have other pins.

The one new flip-flop, the merge flag ``u_linebuf.stage_merge``, became an
``SDFHx2``, joined the leaf net ``clknet_leaf_3__010892_`` under the write
staging clock gate and entered chain 10 after ``u_linebuf.g_stage[2].data_q[43]``.
Chain 10 is now 672 cells long and shifts without inversion.

Cause and fix
-------------

Four earlier runs of the same netlist failed.

1. Synthesis numbers its gates afresh in every run, and seven new gates took the
   names of removed base gates. The stage took them for base cells and left them
   off the legal sites (``DPL-0033``). The patched netlist's numbered gates now
   get the prefix ``eco``.
2. Left beside their pins, the cells that gather all 48 entries sat in one heap.
   Setup repair reached -2.1 ps at global route and then took itself back
   (``RSZ-9930 ... it cost hold slack``), leaving -344.5 ps, and the route ended
   with 31,054 violations. The new cells are now spread by the global placer
   (density 0.7) around the locked base.
3. Spread, but with the global route at its default layer adjustment, the
   route left 10,014 violations, almost all in the tracker band at x = 40 to
   60 um. The base's adjustment of 0.25 now applies.
4. With both, the incremental route of the touched nets still held about 3,000
   violations after a dozen iterations in the same place.

The stage now stops the incremental route after six iterations (6,975
violations left in this run) and routes every signal net but the clock tree's
from fresh guides, as the base's own route stage does. That route ended with 0
violations after 6 iterations. The clock nets keep their wires, apart from the
leaf that gained the new flop.

Results
-------

The match stage counts the tracker's registers and the head registers, and the
write staging counts the staging registers and the macro inputs. The group
figures come from the stage's own reports after extraction, which time both
corners in one session. The worst figures come from sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (``freeze_48``)
     - ECO (this run)
   * - match stage, setup at SS
     - +55.4 ps
     - +20.1 ps
   * - match stage, hold at FF
     - +14.6 ps
     - +14.0 ps
   * - write staging, setup at SS
     - +70.3 ps
     - +52.9 ps
   * - write staging, hold at FF
     - +10.7 ps
     - +12.1 ps
   * - sign-off setup, ``func`` at SS
     - +66.5 ps (``signoff_third``)
     - +39.8 ps
   * - sign-off hold, ``func`` and ``shift`` at FF
     - +8.7 ps (``signoff_third``)
     - +10.0 ps
   * - sign-off setup, ``shift`` at SS
     - +7.64 ns (``signoff_third``)
     - +7.64 ns
   * - router violations
     - 0
     - 0
   * - placed cells, SLVT share
     - 70,083, 1.7%
     - 72,143, 3.3%

The worst setup path now runs from ``u_ingress.head_addr_q[15]`` to
``u_ingress.head_addr_q[30]``, through the address hits, the merge OR and the pop
of the head::

   setup/func/SS : 0.039832 ns, u_ingress.head_addr_q[15]$_DFFE_PP_/QN to u_ingress.head_addr_q[30]$_DFFE_PP_/D
   hold/func/FF : 0.010015 ns, u_linebuf.stage_be[53]$_DFF_P_/QN to u_linebuf.u_data6.u_ram/wmask_in[45]

Sign-off's frozen check counts the change against the base's final DEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells moved (at most 400)
     - 0
   * - cells added
     - 2,413, of which 854 from repair
   * - cells removed
     - 353
   * - cells resized
     - 0
   * - nets rerouted
     - 36,085
   * - new flip-flops
     - 1

The frozen check passed all 8 items: ports, pins, pin order, outline, clock tree
(the merge flag allowed under ``except``), M8 and M9. Placement, routing (6 of
6) and slack (42 of 42) passed, and the run ended SIGNOFF PARTIAL because the
other groups were left out.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Base (``freeze_48``)
     - ECO (this run)
   * - clock insertion and skew at SS
     - 228.6 ps, 53.7 ps
     - 230.1 ps, 53.5 ps
   * - clock insertion and skew at FF
     - 151.8 ps, 37.8 ps
     - 153.8 ps, 38.3 ps
   * - SLVT share
     - 1.7%
     - 3.3% (2,406 of 72,143)
   * - scan shift
     - 16 chains pass
     - 16 chains pass, 10,201 scan cells
   * - four-state reset check, patched RTL
     - pass
     - pass, 8 control outputs known
   * - supply wires and vias on M1 to M7
     - not applicable
     - equal to the base (79,687 elements)
   * - equivalence of the routed netlist with the patched RTL
     - equivalent
     - equivalent

The checks ran with ``make eco-checks``, ``make eco-grid-check`` and ``make
eco-equivalence``.

Failed or unchecked
-------------------

- The floorplan check passes 15 of its 17 items on the ECO's final DEF. The two
  items on partial blockages fail, because the final stage removes every partial
  blockage before it writes the DEF, in the base too. Measured by hand on the
  final DEFs, fill and decap cells aside, the ECO rows are 44.5% free in the base
  and 44.3% free after the ECO.
- The ECO rows hold only 18 of the added cells. The rest sit beside their pins
  in the tracker band, where no free sites were reserved.
- The route of the touched nets alone did not close, so half of the signal nets
  were rewired.
- The router's pin access stop (``DRT-1231``) that an ECO route can meet was not
  seen, because this router finds its pin access as it routes.
- The whole sign-off of the ECO revision (testbench, equivalence, DRC, LVS, power
  and the other groups) was not run here.
