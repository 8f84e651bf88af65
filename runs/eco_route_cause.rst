ECO route of the touched nets
=============================

Release 1.1 routes every signal net of the ECO revision again, because an
incremental route of the touched nets alone did not close (record
``eco_merge``). This record finds why, before any change to the stage.

The released ECO stage (``flow/eco.tcl`` at c7ac68d, with the netlist of record
``eco_synth``) ran on the routed base database of release 1.1 up to its
detailed route: the netlist update, the spread placement of the new cells, the
repair and the incremental global route. Its incremental detailed route of the
touched nets then ran with 64 iterations, where the released stage gives it 6
before it falls back to the full route, on 6 threads. A second global route of
the same database, which routes only the nets without wires, wrote the
congestion report of the map below. The figures were read with
``scripts/route_violations.py`` and the picture drawn with
``scripts/route_picture.py``.

.. image:: img/eco_route_cause.png
   :width: 600

The picture shows the die with the macro array on the right. Gcells whose
edges exceed the global router's capacity are yellow to red, the cells that
the ECO added are blue, and the violations of the eighth iteration are black.

What the tools reported
-----------------------

The incremental global route after placement and after repair::

   [INFO GRT-0752] Incremental routing of 4336 nets left an overflow of 4055. Rerouting them with the nets around the congestion, in up to 50 passes.
   [INFO GRT-9010] 1617 gcell edges exceed the adjusted capacity by 1769 tracks; all have free tracks.
   [INFO GRT-0752] Incremental routing of 101 nets left an overflow of 2636. Rerouting them with the nets around the congestion, in up to 3 passes.
   [INFO GRT-9010] 1262 gcell edges exceed the adjusted capacity by 1343 tracks; all have free tracks.

The global route of the 4,872 unrouted nets for the map::

   [INFO GRT-9010] 2275 gcell edges exceed the adjusted capacity by 2442 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (50.2, 62.7) (52.4, 65.0) um: 119% of what detailed routing can fill; 0.4% of the die is above 100%.
   [INFO GRT-0018] Total wirelength: 99871 um

The detailed route fell from 11,615 violations after the first iteration to
2,233 after the eighth and 409 after the 38th, and then stopped::

   [WARNING DRT-9910] 651 violations are left after 39 rounds; this call does not close the route.
   [INFO DRT-9984] Why: the count falls too slowly to reach 0. Cure: more room at the places above: a lower density or more padding, a larger die, or more layers.

Where and on which nets
-----------------------

A net's kind compares the routed ECO with the base: new nets are not in the
base, nets with changed pins gained or lost a pin, and the rest kept their pins
and were only moved by the router to make room.

.. list-table::
   :header-rows: 1

   * - Figure
     - Iteration 8
     - End (iteration 38)
   * - violations
     - 2,233
     - 651
   * - in gcells over the global router's capacity
     - 1,699 (76%)
     - 571 (88%)
   * - largest rules
     - short and spacing on M2 (767), M4 (472), M6 (268)
     - end-of-line keep-out on M2 (122) and M4 (106)
   * - between nets with unchanged pins only
     - 1,073
     - 307
   * - with a new net
     - 681
     - 213
   * - with a net whose pins changed, and no new net
     - 479
     - 131
   * - new nets in violations
     - 327
     - 76
   * - nets with changed pins in violations
     - 238
     - 63
   * - nets with unchanged pins in violations
     - 1,179
     - 309

At the end the route had changed 10,730 nets against the base: 2,260 new,
2,602 with changed pins, 217 removed and 5,651 base nets whose wires the router
had moved.

Cause
-----

The violations lie where the global route overflows, in the middle of the
tracker band (x = 40 to 56 um, y = 30 to 85 um), and the overflow is spread
over every routing layer from M2 to M7. The new nets are long: the global route
gives the 4,872 nets without wires 99,871 um, 20.5 um a net, where the base's
67,102 nets have 682,207 um, 10.2 um a net. They run through the band from the
48 entries to the merge OR, the encoder and the copied compare cones, and need
about 2,400 tracks more than the band has at the router's share of 75% of each
layer. The router can only make that room by moving base wires, which is why
most violations lie between base nets that were moved, and why the moved base
nets (5,651) outnumber the new ones.

Pin access is a second, smaller cause. With every base wire held as a special
wire and only the touched nets free, 239 pins of new cells found no access point
(``DRT-0073``), because base wires on M2 pass over the free sites where the new
cells were legalized. The guides of the new nets are not a cause of their own:
they overflow where the band does.

Not checked
-----------

The run used one thread count (6) and one placement of the new cells. The
released stage's full route was not repeated here.
