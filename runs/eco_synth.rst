ECO synthesis (eco_synth)
=========================

The ECO revision's RTL (``eco/rtl.patch`` at commit 686bd5b) was synthesized with
the base revision's script and constraints by ``make eco-synth``, and the frozen
RTL by ``make synth`` in the same checkout, both on 4 threads. The figures are
synthesis figures before scan insertion and layout.

.. list-table::
   :header-rows: 1

   * - Figure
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
   * - cell area
     - 10,086.4 um2
     - 10,136.7 um2
     - +50.3 um2
   * - tracker cells, synthesis by unit
     - 32,343
     - 32,910
     - +567
   * - line buffer cells, synthesis by unit
     - 2,803
     - 2,876
     - +73
   * - layout estimate, head address to an entry's state
     - +9.03 ps
     - -1.60 ps
     - -10.6 ps
   * - layout estimate, worst path inside the block
     - -1.03 ps (free entry loop)
     - -1.60 ps (head address to an entry's state)
     -

The synthesis by unit (``make synth-units``) keeps the units apart, so its totals
(55,190 and 55,794) differ from the flat figures. The other units move by up to 43
cells either way, which is the scatter of the mapping. The added register is the
merge flag in write staging, and no second flip-flop is needed.

The added cells are the merge candidate bit of each of the 48 entries (host
compare, state decode and tail) with its AND into the address hit, the 48-way OR
and the 48-to-6 encoder of the target, the pop and hold-target selects, and the
64 gates of the ``u_be`` write mask. The review's count of these parts was about
460 to 500 cells (DR-32), against 150 gates in the specification and 250 to 330 in
the plan's first estimate.

The worst path of the layout estimate is the match loop, from the head address
register through the comparators and the allocation into an entry's state, as in
the base revision. It lost about 10 ps, because the address hits now also drive
the merge AND. The base revision's placed layout met this loop at SS with
+66.5 ps. If the ECO loses the same 10 ps there, about 55 ps remain.
The slack summary of the synthesis itself (-254.8 ps against -176.4 ps) counts
wires by fan-out alone before any repair, and its worst paths are the memory
writer's, which the ECO does not touch.

Not checked: timing after placement, which belongs to the ECO layout, and the
equivalence of the netlist with the patched RTL.
