Contained ECO route
===================

Release 1.1 routes every signal net of the ECO revision again (38,194 nets by
sign-off's count), because an incremental route of the touched nets alone did not
close in the tracker band (record ``eco_route_cause``). This record covers the
attempts to route only what the change reaches, and the route stage that came of
them. Every run started from the routed base database of release 1.1, whose
final DEF the base revision keeps to the byte, with the patched netlist built
like the base's (record ``eco_patch_size``) unless stated.

The count of a run compares its routed DEF with the base's by
``scripts/eco_nets.py``: nets that are new, nets whose pins changed, nets that
were removed, and base nets whose wires differ. On release 1.1 that count gives
sign-off's figure exactly (37,977 changed and 217 removed, 38,194); on the final
layout below it gives 9,818 where sign-off counts 9,817. The netlist
update and the repairs leave 2,079 new nets, 2,371 nets with changed pins and 59
removed nets on that layout, 4,509 in all, which no route can avoid.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Attempt
     - Result
     - Cause
   * - The touched nets routed incrementally, the router free to move base
       wires (release netlist, 64 iterations)
     - 651 violations after 38 iterations, 10,730 nets changed
     - the band overflows on every layer, and the router makes room net by net
       (record ``eco_route_cause``)
   * - The same with the patched netlist of this release, also with wires slid
       off the tracks
     - the router stopped after 5 iterations at 12,337 and 12,992 violations
     - the count no longer fell, for the same reason
   * - Every untouched base wire held as special wire (release netlist)
     - ``DRT-0073``: 239 pins of new cells without access
     - base wires on M2 pass over the sites where new cells were legalized
   * - Held, but the 10,894 nets whose M1 to M3 wires pass over new cells free
       (release netlist, 16 iterations)
     - 4,555 violations, 8,883 nets changed
     - the nets that were freed are not the ones that fill the band
   * - The nets at the remaining violations taken up and routed from fresh
       guides, as ``signoff help closing`` describes
     - round 1 took up 3,797 nets and left 1,179 violations after 64
       iterations, round 2 took up 647 and left 7,831
     - fresh guides of the taken-up nets overflow the band again
   * - Wires kept on the 1,745 nets that only gain loads, with further calls of
       the router
     - 11,789 violations after 4 rounds, then 5,000 to 9,000 a call
     - less wire to route, but the band is still over capacity
   * - The 1,390 base nets that cross ten or more overflowing gcells taken up
       before the route
     - the global route's overflow rose from 2,089 to 2,770 tracks, 3,135
       violations after 16 iterations
     - the global router leads them back through the band, the shortest way
   * - The same, with the band's capacity cut for their global route
     - overflow of 9,861 tracks on 7,829 gcell edges, stopped
     - the cut also counts the wires already there
   * - The layout tool's own ECO command, which places, repairs and routes
       globally in one step
     - 30,240 violations after 4 rounds, 1,322 repair buffers
     - the new cells are legalized in heaps beside their pins
   * - Every signal net but the clock tree's routed again, then the revert pass
       below
     - closes, 3,886 of 32,206 changed base nets get their wires back
     - a full route moves nearly every net in the band, so few base wires fit
       again
   * - Base wires in the 30 by 40 um window of the overflow taken up (8,391
       nets), then the revert pass
     - closes, 12,306 nets changed
     - the window holds many nets that cross it on free tracks
   * - Window of 20 by 40 um (5,172 nets), nets at the 53 violations left
       taken up once, then the revert pass
     - closes, 11,121 nets changed
     - the router still moves about 2,300 base nets outside the window
   * - Nets whose wires cross three or more overflowing gcells taken up
       (4,381), then the revert pass
     - closes, 6,532 base nets changed, about 10,970 nets in all
     - the router moves untaken base nets beside them as well
   * - The same, with every other wire held as special wire but for the
       8,102 signal nets whose M1 to M3 wires pass within 0.2 um of a new
       cell, then the revert pass
     - closes, 9,756 nets changed
     - this is the route stage

The route stage
---------------

``flow/eco_route.tcl`` sets aside a copy of every untouched base wire, takes up
the 4,381 signal nets whose wires cross three or more of the 1,504 gcells that the
global route of the change overflows, and holds every other wire as special wire
but for the 8,102 nets beside new cells. The changed and taken-up nets are then
routed from fresh guides, and the held wires come back::

   base wires held aside: 64331
   gcells over capacity: 1504
   nets taken up across the overflow: 4381
   nets held: 53593, free beside new cells: 8102

The router closed the route around the special wires, but the held wires came
back as regular wires with 383 violations against the new ones, which the router
had not seen as such. The 382 nets at them were taken up and routed again once,
which closed the route. The router had then changed 5,822 base nets,
and the revert pass gave 531 of them their base wires back::

   base nets that the route changed: 5822
   revert round 1: 45165 violations, 4190 nets take the route's wire again, 1632 keep the base's
   revert round 2: 4682 violations, 1032 nets take the route's wire again, 600 keep the base's
   revert round 3: 118 violations, 63 nets take the route's wire again, 537 keep the base's
   revert round 4: 10 violations, 6 nets take the route's wire again, 531 keep the base's
   revert round 5: 0 violations, 0 nets take the route's wire again, 531 keep the base's

The final stage then repaired setup, slew and load on the extracted routes with
every base cell and every net that the change left as the base's held. Base nets
that the route had led round the band had broken their slew limit at 16 pins and
one output path had lost 70 ps; the repair added 23 buffers on nets that were
routed again anyway, and legalizing them moved 5 base cells. The delay
cells for the top's hold margin followed, as in the base (32 cells, 64 nets
routed again)::

   repair on extracted routes: 69210 cells and 59436 nets held
   cells added on extracted routes: 23
   cells of the base moved after the repair on extracted routes: 5

Results
-------

The run is ``make eco`` at commit bdfde40 on 8 threads, on the base of release 1.1.
The group figures come from the stage's reports after extraction, which time
both corners in one session; the sign-off figures come from sign-off's record run on the same layout (``runs/signoff.csv`` at 6f18519).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - This run
   * - nets routed again, sign-off's count
     - 38,194
     - 9,817
   * - of which new, pins changed, removed
     - 2,277, 2,618, 217
     - 2,079, 2,371, 59
   * - base nets whose wires the route moved
     - 33,082
     - 5,309
   * - cells added, of which repair before the route, after it, delay cells
     - 2,362: 833, 0, 17
     - 2,160: 546, 23, 32
   * - cells removed, resized, moved
     - 302, 0, 0
     - 140, 0, 5
   * - match stage, setup at SS and hold at FF (stage report)
     - +8.1 ps, +15.2 ps
     - +8.6 ps, +9.8 ps
   * - write staging, setup at SS and hold at FF (stage report)
     - +100.7 ps, +7.2 ps
     - +59.6 ps, +10.0 ps
   * - worst setup at SS, ``func`` (sign-off)
     - +19.4 ps
     - +19.5 ps
   * - worst hold at FF, ``func`` and ``shift`` (sign-off)
     - +6.6 ps
     - +7.2 ps

``runs/eco_contained_nets.txt`` lists every changed net with its class and the
box of its wires, as the stage's ``reports/eco_nets.txt`` gives them; 59 removed
nets have no line. By the centre of that box:

.. list-table::
   :header-rows: 1

   * - Class
     - Tracker band and west
     - ECO rows
     - Macro array
   * - new nets
     - 1,965
     - 56
     - 58
   * - nets whose pins changed
     - 2,114
     - 103
     - 154
   * - base nets moved or taken up beside them
     - 5,104
     - 139
     - 66

The route moved 5,309 base nets. Most of them crossed the overflow and were
taken up; the rest are nets that the router moved beside them or that gave way
to the pins of new cells.

The 546 repair cells before the route all serve the new logic's own paths,
because every other cell and net was held. The 23 buffers after the route serve
base paths that the route led round, and the 32 delay cells serve endpoints
under 8 ps of hold at FF, as in the base. In release 1.1 the 833 repair cells
likewise served the new logic, and its 17 delay cells were the only cells that
followed the full route.

``make eco-base-paths`` timed the base's 20 worst setup paths at SS on which the
ECO changes no cell and gives no net other pins, in both layouts on extracted
routes. Seventeen moved by 0.3 ps or less. Two run on nets whose wires the
route changed: ``u_linebuf.g_stage[2].data_q[11]`` to the parity macro's
``wdata_in[17]`` gained 70.2 ps and ``u_mem_writer.pick_index[5]`` to
``credits[4]`` lost 27.8 ps. ``u_ingress.head_addr_q[3]`` to
``g_write[8].outstanding_q[4]`` keeps every wire of the base and lost 9.6 ps, in
the tracker band, where its neighbours' wires moved. All three keep more than 50 ps::

   paths found in the ECO: 20 of 20
   difference from -27.81 to +70.21 ps, mean +1.53 ps

Where the new cells lie
-----------------------

``reports/eco_placement.rpt`` counts the added cells by the unit of the nearest
registers and macros that they feed and by the area where they lie: the tracker
band and everything west of the ECO rows, the ECO rows, and the macro array.

.. list-table::
   :header-rows: 1

   * - Nearest registers
     - Tracker band and west
     - ECO rows
     - Macro array
   * - tracker
     - 1,030
     - 46
     - 10
   * - line buffer
     - 580
     - 29
     - 98
   * - tracker and line buffer
     - 282
     - 0
     - 0
   * - ingress, register file and others
     - 29
     - 1
     - 2

The merge candidates, the 48-way OR and the encoder of the merge target feed the
head registers and the staging index, and lie in the tracker band beside the
write hit, as the plan places them. The 98 cells in the macro array are the
``u_be`` write mask gates and their buffers beside the macro's write port. The
new ``AO21x1`` and ``AO211x2`` cells (44 after placement, 42 after repair) kept a
free site on each side.

Not checked
-----------

The stage was run at one thread count (8), which its stamp fixes. The base
revision was not routed again: its final DEF is that of release 1.1.
