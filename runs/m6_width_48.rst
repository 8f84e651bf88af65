M6 width beside the macro power straps
======================================

This run takes the netlist of RTL commit 9f704be, in which the scan bypass of
the core reset synchronizer is one kit cell (``u_core_reset.u_bypass``, an
AO21x1), through every layout stage with the M8 straps of the macro power grid
narrowed from 0.7 to 0.6 um. The cell is marked do-not-touch in the floorplan
stage, so repair cannot rebuild its cone. The hold margin stayed at 20 ps. The
flow ran from the floorplan to the GDS in 6 minutes 15 seconds on 8 threads.

Diagnosis
---------

The first whole sign-off run on ``route_repair_48`` reported::

   rule/M6.W.2: 4 of 'Max. vertical width of M6 : 640nm' at (115.75, 28.68) in sbe,
   (118.15, 28.68), (120.55, 28.68) and 1 more; stock blocks have none

with these markers in ``drc/violations.txt``::

   M6.W.2 115.647 28.341 115.857 29.019
   M6.W.2 118.047 28.341 118.257 29.019
   M6.W.2 120.447 28.341 120.657 29.019
   M6.W.2 161.199 28.341 161.409 29.019

Each marker is a 0.210 x 0.678 um M6 pad with a 3 x 9 array of V5 below it and
of V6 and V7 above it, centered on a 0.216 um M5 strap of the macro grid where
it crosses the lowest M8 strap of ``u_data2`` and ``u_be``. The power grid
generator sizes the intermediate layers of a stacked via to the crossing, so
the M6 pads took nearly the whole 0.7 um height of the M8 straps. M6 runs
horizontally and its vertical width is limited to 0.64 um. No signal wire or
macro pin was involved.

The drc check reads 50 of the 247 windows, so the four markers were a sample. A
scan of the merged M6 shapes of the whole GDS found 810 shapes taller than
0.64 um, all 0.678 um tall and all at crossings of the macro grid over the ten
macros. The stacks of the core grid had none.

Fix
---

The M8 straps of the macro grid are now 0.6 um wide at a spacing of 0.6 um, on
the same 2.4 um pitch and offset. The M6 shapes of the stacks are then at most
0.600 um tall. No
connection of the grid was lost, and both supply nets passed the connectivity
check of the floorplan stage.

Results
-------

Figures are from the final stage's report after extraction, with both corners
in one session. Paths that touch the macros rest on its typical-only Liberty,
used at every corner with a 10% derate, and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route_repair_48``
     - This run
   * - M6 shapes taller than 0.64 um in the GDS
     - 810
     - 0
   * - tallest M6 shape at the four marker places
     - 0.678 um
     - 0.600 um
   * - flow setup WNS at SS
     - +60.65 ps
     - +46.20 ps
   * - flow hold WNS at FF, with the fast corner alone
     - +11.26 ps, +9.83 ps
     - +14.73 ps, +9.73 ps
   * - router DRC markers, antenna violations
     - 0, 0
     - 0, 0
   * - global route
     - 0 overflow
     - 0 overflow (2,229 gcell edges over the adjusted capacity)
   * - hold buffers
     - 10,581
     - 10,101
   * - cells, SLVT share
     - 72,170, 2.2%
     - 72,436, 3.4%
   * - cell area, final utilization
     - 12,689 um2, 60%
     - 12,631 um2, 60%

The worst setup path now runs from ``u_mem_writer.pick_index[2]`` to
``u_mem_writer.header_addr[33]``. This database was kept as a fallback and was
not judged by sign-off, since ``hold_margin_48.rst`` replaced it.
