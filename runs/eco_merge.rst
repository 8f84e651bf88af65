Functional ECO layout
=====================

The final run takes the ECO revision (``eco/rtl.patch``, synthesized by ``make
eco-synth`` as in record ``eco_synth``) into the routed database of the final
base layout, ``signoff_fourth``, with ``make eco`` at commit 2bfe2bd on 4
threads. The ECO stage took 438 s, and the whole target with synthesis, GDS and
pictures 9 minutes 42 seconds. The layout was judged by a whole sign-off run
(record ``signoff_eco``) and the project's own checks. A first run of the same
stage on ``freeze_48`` found the routing faults below. Paths that touch the
macros rest on their typical-only Liberty, so their figures are estimates.

.. image:: img/eco_merge.png
   :width: 500

The picture shows the ECO rows (blue frame) between the tracker band and the
first macro column, with the cells that the ECO added in red. The merge
candidates, the 48-way OR and the encoder sit in the tracker band beside the
write hit, as the specification places them, and 23 added cells landed in the
ECO rows.

Netlist update
--------------

The patched netlist first took the base's scan flops and chains. The layout
tool's netlist update then reported::

   [INFO ECO-0020] Of 43632 inputs of registers, blocks and output ports 88 get another signal.
     1223 gates of the new netlist come, 0 signals are mended by a few gates, 316 inputs of gates
     move. The solver proved 10818 nets equal and gave up on 0.
   [INFO ECO-0023] Of 69137 cells 302 go and 1809 come; 310 pins of cells that stay change nets;
     4324 nets have other pins.

The one new flip-flop, the merge flag ``u_linebuf.stage_merge``, joined the leaf
net ``clknet_leaf_1__010892_`` under the write staging clock gate, with no new
clock buffer, and entered scan chain 9 after
``u_ingress.g_slot[0].data_q[164]``.

Cause and fix
-------------

On the database of ``freeze_48``, four earlier runs of the same netlist failed.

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

The stage now stops the incremental route after six iterations and routes every
signal net but the clock tree's from fresh guides, as the base's own route stage
does. That route ended with 0 violations, on ``freeze_48`` and on the final base
alike. The clock nets keep their wires, apart from the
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
     - Base (``signoff_fourth``)
     - ECO (this run)
   * - match stage, setup at SS
     - +80.2 ps
     - +8.1 ps
   * - match stage, hold at FF
     - +16.6 ps
     - +15.2 ps
   * - write staging, setup at SS
     - +64.5 ps
     - +100.7 ps
   * - write staging, hold at FF
     - +7.1 ps
     - +7.2 ps
   * - sign-off setup, ``func`` at SS
     - +65.6 ps
     - +19.2 ps
   * - sign-off hold, ``func`` and ``shift`` at FF
     - +3.4 ps
     - +2.4 ps
   * - sign-off setup, ``shift`` at SS
     - +7.65 ns
     - +7.65 ns
   * - router violations
     - 0
     - 0
   * - placed cells without fill and taps, cell area
     - 64,894, 12,007 um2
     - 66,990, 12,199 um2

The match stage gave up most of its slack to the merge OR and the pop of the
head. The worst setup path at SS in sign-off runs from
``u_tracker.start_addr_q[38]`` to ``u_tracker.g_read[2].held_q``, the read start
compare against the head and the write entries, whose hold on the head now
takes the merge target.

The stage's report of the change, which sign-off's frozen check confirms against
the base's final DEF:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells moved (at most 400)
     - 0
   * - cells added
     - 2,398, of which 865 from repair
   * - cells removed
     - 302
   * - cells resized
     - 0
   * - nets without wires after the update
     - 4,925
   * - nets routed again
     - every signal net but the clock tree's, 38,333 by sign-off's count
   * - new flip-flops
     - 1

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Base (``signoff_fourth``)
     - ECO (this run)
   * - clock insertion and skew at SS
     - 219.9 ps, 64.6 ps
     - 223.5 ps, 67.7 ps
   * - clock insertion and skew at FF
     - 154.0 ps, 53.1 ps
     - 156.9 ps, 55.4 ps
   * - SLVT share
     - 2.5% (1,613 of 64,894)
     - 4.3% (2,869 of 66,990)
   * - floorplan check
     - 17 of 17, ECO band 49.1% free
     - 17 of 17, ECO band 46.0% free
   * - scan shift
     - 16 chains pass, 10,200 scan cells
     - 16 chains pass, 10,201 scan cells
   * - four-state reset check
     - pass, 8 control outputs known
     - pass on the patched RTL, 8 control outputs known
   * - supply wires and vias on M1 to M7
     - not applicable
     - equal to the base (79,687 elements)
   * - equivalence of the routed netlist with the RTL
     - equivalent
     - equivalent to the patched RTL

The checks ran with ``make eco-checks`` and ``make eco-equivalence``. The
floorplan check judges the ECO's final DEF with the partial blockages of the
base's placement, which the final stage removes, and counts fill and decap cells
as free.

Failed or unchecked
-------------------

- The ECO rows hold only 23 of the added cells. The rest sit beside their pins
  in the tracker band, where no free sites were reserved.
- The route of the touched nets alone did not close, so every signal net but
  the clock tree's was routed again. Sign-off's frozen check holds the clock
  tree, M8 and M9, and the own check holds the supply wires below M8, but the
  signal wires of the base are not kept.
- The router's pin access stop (``DRT-1231``) that an ECO route can meet was not
  seen, because this router finds its pin access as it routes.
