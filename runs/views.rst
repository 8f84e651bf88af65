Hand-off views
==============

Views of the ECO layout of release 1.2
--------------------------------------

The ECO layout with the contained route (record ``eco_contained``, commit
bdfde40) got new views from ``make views-eco`` in the working build, beside
three sign-off runs, in 11 minutes. The check passed all 13 items:

.. code-block:: text

   ECO:  PASS  OpenSTA on the views against the final report build/sbe_eco/reports/eco_timing.rpt:
               setup at SS 9.806045 against 8.62, hold at FF 6.788826 against 6.657 ps (within 2.0 ps)
   ECO:  views check: 13 passed, 0 failed

The two timers read the worst setup path 1.19 ps apart on this layout. The
base's views are those of release 1.1, since its layout did not change.

Views of the layouts with delay cells for hold
---------------------------------------------

After commit c7ac68d, which gives each endpoint under 8 ps of hold at FF a
delay cell (record ``hold_pins``), ``make signoff`` in a fresh clone wrote the
base's views within its base part, and ``make views-eco`` then wrote the ECO's
on four threads beside two sign-off runs, in 12 min 39 s. Both checks passed
all 13 items:

.. code-block:: text

   base: PASS  OpenSTA on the views against the final report build/sbe/reports/final_timing.rpt:
               setup at SS 59.298344 against 59.24, hold at FF 6.788826 against 6.657 ps (within 2.0 ps)
   base: views check: 13 passed, 0 failed
   ECO:  PASS  OpenSTA on the views against the final report build/sbe_eco/reports/eco_timing.rpt:
               setup at SS 10.182855 against 9.26, hold at FF 6.79579 against 6.679 ps (within 2.0 ps)
   ECO:  views check: 13 passed, 0 failed

The ECO's item passes because the layout tool's own worst setup path now reads
+9.26 ps, 0.92 ps under OpenSTA's reading, where it read 2.07 ps under it on
the layout of release 1.0. The two timers' delay calculation on the same
parasitics, traced below, has not changed; a later layout can fail this item
again. The hold figures come from sessions without a driving cell on the
inputs, as the views are written; sign-off, with its driving cells, reads +6.7
and +6.6 ps.

.. list-table::
   :header-rows: 1

   * - Figure, ps
     - Base
     - ECO
   * - worst setup at SS, delivered SDC in OpenSTA
     - +59.3
     - +10.2
   * - worst hold at FF, delivered SDC in OpenSTA
     - +6.8
     - +6.8
   * - ``clk`` mean arrival at SS, TT, FF
     - 192.4, 153.0, 132.9
     - 194.1, 154.4, 134.1
   * - ``hclk`` mean arrival at SS, TT, FF
     - 53.3, 43.8, 38.8
     - 53.4, 43.8, 38.9

Views of the final layouts of release 1.0
-----------------------------------------

``make views`` wrote the views of both revisions from their final layouts, the
base of record ``signoff_fourth`` at commit e2ea951 and the ECO of record
``eco_merge`` at commit dc4ec26, on two threads beside other jobs. The base
check passed all 13 items. The ECO's check passed 12 of 13 and failed one:

.. code-block:: text

   PASS  the views sessions against the final report build/sbe_eco/reports/eco_timing.rpt:
         setup at SS 8.09 against 8.09, hold at FF 2.581 against 2.581 ps (within 0.1 ps)
   FAIL  OpenSTA on the views against the final report build/sbe_eco/reports/eco_timing.rpt:
         setup at SS 10.16498 against 8.09, hold at FF 2.638112 against 2.581 ps (within 2.0 ps)

OpenSTA reads the ECO's delivered netlist and SPEF 2.07 ps better at SS than the
layout tool does, where the base showed 0.06 ps and ``freeze_48`` up to 1.13 ps.
The check stays failed, so ``make views-eco`` ends with an error after writing
every view. Its cause was traced afterwards: the same script (the kit's SS
Liberty, the technology and cell LEFs, the delivered ``sbe.v``, ``sbe_SS.spef``
and ``sbe_func_SS.sdc``) gives a worst setup slack of +10.165 ps in OpenSTA
3.1.0, +10.165 ps in OpenROAD, and +8.090 ps in the layout tool. On the worst
path of OpenSTA (``u_tracker.start_addr_q[38]`` to
``u_tracker.g_read[2].held_q``) the layout tool reads +9.885 ps; the cells,
loads and wire delays agree, and the slews on the RC nets differ by up to
0.1 ps a stage (15.580 against 15.597 ps at the root buffer's output), which
adds up to 0.28 ps on that path and to 2.07 ps on the layout tool's own worst
path. The difference lies in the two timers' delay calculation on the same
parasitics, not in the delivered files. The allowance of 2 ps came from the
largest gap seen before (1.2 ps) and is not widened after this failure. Both
readings lie below sign-off's +19.2 ps (record ``signoff_eco``). Since the views
are compared with the final report, the base's hold figure now comes from a
session of the fast corner alone (``scripts/final_hold.tcl``), because the final
report times both corners at once and picks another reference register for the
port budgets.

.. list-table::
   :header-rows: 1

   * - Figure, ps
     - Base
     - ECO
   * - worst setup at SS, delivered SDC in OpenSTA
     - +59.3
     - +10.2
   * - worst hold at FF, delivered SDC in OpenSTA
     - +2.7
     - +2.6
   * - ``clk`` mean arrival at SS, TT, FF
     - 192.4, 153.0, 132.9
     - 193.6, 154.0, 133.8
   * - ``hclk`` mean arrival at SS, TT, FF
     - 53.3, 43.8, 38.8
     - 53.4, 43.8, 38.9

The first build of the views, on ``freeze_48``, follows.


The views were written by ``make revision-views REVISION_DIR=build/sbe`` from the
routed database of record ``freeze_48``, the layout that the third whole sign-off
run passed. The database, DEF, GDS and netlist of that layout were taken as
built, with its final timing report, and the layout stages were not run again.
The target took about 13 minutes on four threads: three views sessions of the
layout tool, six OpenSTA sessions of the project's constraints and six of the
delivered SDC.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - File
     - Size
     - Made by
   * - ``sbe.gds``
     - 125.6 MB
     - copy of the final stage's GDS
   * - ``sbe.lef``
     - 1.16 MB
     - ``write_abstract_lef`` in the SS session
   * - ``sbe.v``
     - 9.0 MB
     - ``write_verilog`` without fill and tap cells, in the SS session
   * - ``sbe_SS.lib``, ``sbe_TT.lib``, ``sbe_FF.lib``
     - 5.2, 5.3 and 5.3 MB
     - ``write_timing_model`` of ``func``, one corner a session
   * - ``sbe_SS.spef``, ``sbe_TT.spef``, ``sbe_FF.spef``
     - 124.8 MB each
     - extraction in each corner's session
   * - ``sbe_func_*.sdc``, ``sbe_shift_*.sdc``
     - 6.5 to 7.0 kB each
     - ``scripts/views_sdc.py``

Each Liberty model is written in a session with only its own corner loaded, and
from the constraints without a driving cell on the inputs. The fast model
therefore carries the fast corner's delays: the clock-to-output arc of
``host_bisnp_valid[0]`` from ``clk`` rises in 356.7 ps at SS, 264.9 ps at TT and
214.8 ps at FF at the first point of its table (views of the c68dbbe layout in
record ``make_signoff_both``). With several corners loaded in one session, a
fast model can carry the slow clock-to-output, which would hide hold misses at
the top.

Clock arrival in the SDC
------------------------

The first views session read the constraints before the SPEF, so the SDC
procedures of the sign-off installation chose their reference register from
timing without wires. At SS they chose ``g_snoop[0].u_snoop.bisnp_addr[5]``,
which arrives at 166.4 ps early and 197.2 ps late once the wires are read,
against a mean of 185.3 ps. The session now reads the SPEF first.

The first resolved SDC added the reference register's late arrival to every
maximum delay and subtracted its early arrival from every maximum output delay.
Input paths then agreed with the project's constraints, but output paths were
31.6 ps apart at SS, the spread between the early and late arrival. OpenSTA
counts both input and output delays from the late arrival for a maximum and from
the early arrival for a minimum, and the generator now does the same.

In ``shift``, a plain OpenSTA session of the project's constraints left 7,315
endpoints unconstrained, and took its reference register from the ungated
registers only (168.5 ps early and 197.6 ps late at SS, against 169.6 ps and
201.1 ps with every register). OpenSTA passes no clock through an ICG cell
whose SE is held at 1, as ``scan_en`` is on the port in that mode. The layout
tool clocks those registers, and its own check listed no such endpoint. The
delivered ``shift`` SDC holds ``scan_en`` at 1 on the scan flip-flops and at 0 on
the clock gates, and the session that times the project's constraints holds the
same pins before it reads them. The sign-off procedures then measure every
register, and the arrival figures of ``shift`` equal those of ``func``.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure, SS
     - First resolved SDC
     - This run
   * - largest gap of a worst slack to the project's constraints, ``func``
     - 31.6 ps (output paths)
     - 0.000 ps
   * - unconstrained endpoints, ``shift``
     - 7,315
     - 0
   * - ``clk`` reference register, early and late
     - 166.4 ps, 197.2 ps
     - 169.6 ps, 201.1 ps

Checks
------

``scripts/check_views.py`` ran as the last step of the target::

   PASS  sbe.lef: 182.304 x 123.12 um, 1952 signal pins, 2 supply pins, netlist 1952 ports
   PASS  sbe_SS.lib: 1979 pins, 823 setup and 2248 clock-to-output arcs
   PASS  sbe_func_SS.sdc: setup 56.132767, hold 28.111221 ps, largest gap to the project's constraints 0.000 ps
   PASS  sbe_shift_FF.sdc: setup 7790.526367, hold 11.800144 ps, largest gap to the project's constraints 0.001 ps
   views check: 13 passed, 0 failed

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Mode, corner
     - Setup
     - Hold
     - Input setup
     - Input hold
     - Output setup
     - Output hold
   * - ``func`` SS
     - 56.13
     - 28.11
     - 116.95
     - 37.00
     - 106.23
     - 93.75
   * - ``func`` TT
     - 204.01
     - 20.41
     - 208.11
     - 21.22
     - 204.01
     - 63.28
   * - ``func`` FF
     - 256.94
     - 11.80
     - 256.94
     - 12.35
     - 261.02
     - 45.18
   * - ``shift`` SS
     - 7,646.37
     - 28.11
     - 7,646.37
     - 37.00
     - 7,772.43
     - 93.75
   * - ``shift`` TT
     - 7,738.96
     - 20.41
     - 7,738.96
     - 21.22
     - 7,834.36
     - 63.28
   * - ``shift`` FF
     - 7,790.53
     - 11.80
     - 7,790.53
     - 12.35
     - 7,870.09
     - 45.18

The worst slacks are in ps, from the delivered SDC in plain OpenSTA with the
kit's Liberty, the netlist and the SPEF. The project's constraints gave the same
figures to within 0.001 ps in every mode and corner.

The views sessions of the layout tool, which time the written SPEF, gave setup
+55.396 ps at SS and hold +10.673 ps at FF, against +55.40 ps and +10.67 ps in
the final report. OpenSTA on the same SPEF gives +56.13 ps and +11.80 ps. The
two timers differ by up to 1.13 ps on this layout, and the check allows OpenSTA
2 ps from the final report. The SPEF leaves 394 drivers without parasitics, all
of them the CON output of a full adder that drives no load, and no loaded net.

``tests/test_check_views.py`` breaks copies of these views, and the check fails
on each: a ``clk`` arrival moved by 3 ps, a delivered SDC that sources the SDC
procedures of the sign-off installation, a ``shift`` SDC that holds ``scan_en``
on the port again, a missing Liberty model and a LEF cut short.

Not checked
-----------

With ``build/sbe_eco`` absent, ``make views`` built the base and printed::

   views: build/sbe_eco/6_final.odb is not built, so only the base revision's views were made (make eco, then make views-eco)

and ``make views-eco`` stopped with an error. A second ``make views`` found every
input unchanged and built nothing.

The ECO's database does not exist yet. ``make views-eco`` was run on a copy of
the base database and its final report in ``build/sbe_eco``, to try the target
on that folder, and gave the same files and the same 13 passed checks. Its
figures say nothing of the ECO. The Liberty models were loaded but not timed in a top, the LEF was read
but not placed in one, and the GDS is the final stage's, which sign-off checked,
copied unchanged. No Liberty model of ``shift`` is written.
