Hold repair cells and power groups of release 1.2
=================================================

This record counts the hold repair cells of the release 1.2 base layout by
class, stage and location, and splits its power by group of cells. The layout
is that of commit bdfde40, whose figures stand in record ``release_1_2`` (final
DEF sha256 ``fb38fc79f2759db4...``). The power is that of sign-off's power
check of this layout, at TT with the workload run's activity and extracted
parasitics, read from its per-instance table (``power/instances.tsv``) and
``report.json`` in ``build/signoff/sbe``, whose inputs list this DEF and the
project's constraints.

Counting
--------

Hold repair buffers are named ``hold<N>`` and the delay cells of the route
stage for the switch top's margin ``hold_pin<round>_<n>``. The two are
counted apart. ``scripts/hold_cells.py`` reads the final DEF and the platform
LEFs, and traces each cell through the chain of such cells that it belongs to,
back to the chain's driver and forward to its load pins. The first of these
rules that applies gives the class:

.. list-table::
   :header-rows: 1

   * - Class
     - Rule
   * - input port
     - the chain's driver is an input port, or a port buffer ``input<N>`` that
       a port drives (``scan_in`` included)
   * - macro write pin
     - a load is a pin of a ``fakeregfile_64x64``
   * - scan-in hop
     - a load is the SI pin of an ``SDFH*`` scan flop
   * - functional path
     - any other load

A cell's stage is the first stage database that holds its name, as listed by
``scripts/hold_cells_stages.tcl``. Its location is that of its center. The
tracker band runs from the core's west edge (x = 2.16 um) to x = 82 um, both
from the die origin. Record ``hold_cause_48`` gives the band as "the core from
its west edge to x = 82 um", and every record and the plan give positions from
the die origin. So read, the band is 79.8 um wide and ends 1.4 um into the ECO
rows (x = 80.57 to 96.77 um), which matches the plan's band of about 80 um
west of those rows. Read from the core edge, it would end at 84.16 um. Only 9
of the counted cells lie between the two, so the reading moves at most 9. The
macro array is the bounding box of the ten macros, channels included
(x = 96.768 to 169.064 um, y = 28.080 to 94.960 um). Area is the LEF size.

``scripts/power_groups.py`` puts each instance of sign-off's table into
exactly one group, taken in this order: macros, clock tree (a cell whose output
net is a clock net in the DEF, which covers the 85 clock gates and the 10
macro clock buffers), registers (flip-flops and latches), hold repair cells,
delay cells, fill, decap and taps, and other combinational logic. It refuses
a DEF that is not among the inputs of the sign-off report.

.. code-block:: text

   make hold-count
   make power-groups

These write ``hold_cells.rpt``, ``hold_cells.json``, ``power_groups.rpt`` and
``power_groups.json`` in ``build/sbe/reports``. The stage list and its log are
``hold_cells_stages.txt`` and ``.log`` there too. The stage session read the
eight databases in 3 s on 4 threads, and each script took about 11 s.

Hold repair cells
-----------------

All 3,948 cells were traced to a driver and to at least one load pin. They form
2,804 chains of at most 5 cells in series, and 66 chains have loads of two
classes (63 functional and scan-in, 3 functional and macro).

.. list-table::
   :header-rows: 1

   * - Class
     - Hold repair cells
     - Area (um2)
     - Delay cells
     - Area (um2)
   * - input port
     - 1,230
     - 105.76
     - 0
     - 0
   * - macro write pin
     - 366
     - 29.01
     - 0
     - 0
   * - scan-in hop
     - 1,597
     - 124.15
     - 197
     - 14.36
   * - functional path
     - 542
     - 42.72
     - 16
     - 1.17
   * - all
     - 3,735
     - 301.65
     - 213
     - 15.53

.. list-table::
   :header-rows: 1

   * - Stage
     - Repair step
     - Hold repair cells
     - Area (um2)
     - Delay cells
     - Area (um2)
   * - ``4_1_tree``
     - the setup repair after the clock tree
     - 9
     - 0.83
     - 0
     - 0
   * - ``4_cts``
     - on placement estimates
     - 2,922
     - 241.04
     - 0
     - 0
   * - ``5_2_hold``
     - on global routes
     - 804
     - 59.78
     - 0
     - 0
   * - ``5_4_fix``
     - on extracted routes
     - 0
     - 0
     - 0
     - 0
   * - ``5_route``
     - delay cells for the top's margin
     - 0
     - 0
     - 213
     - 15.53

.. list-table::
   :header-rows: 1

   * - Location
     - Hold repair cells
     - Area (um2)
     - Delay cells
     - Area (um2)
   * - tracker band
     - 1,789
     - 145.38
     - 173
     - 12.61
   * - macro array
     - 1,149
     - 92.39
     - 6
     - 0.44
   * - elsewhere
     - 797
     - 63.88
     - 34
     - 2.48

Hold repair cells by class and stage, with area in um2:

.. list-table::
   :header-rows: 1

   * - Class
     - ``4_1_tree``
     - ``4_cts``
     - ``5_2_hold``
   * - input port
     - 0
     - 948 (84.16)
     - 282 (21.61)
   * - macro write pin
     - 0
     - 349 (27.78)
     - 17 (1.24)
   * - scan-in hop
     - 5 (0.48)
     - 1,265 (99.80)
     - 327 (23.87)
   * - functional path
     - 4 (0.35)
     - 360 (29.31)
     - 178 (13.06)

Lines of ``hold_cells.rpt``::

   input port cells fed from scan_in ports: 50 hold repair, 0 delay cells
   hold repair cells of the input port class by port:
     fab_wr_data                         887
     fab_wr_be                           123
     rdp_start_addr                      110
     scan_in                              50
     fab_wr_addr                          36
     rdp_done_id                          12
     rdp_start_id                         12

::

   hold repair cells by location and class (cells, area_um2)
   location                    input port       macro write pin           scan-in hop       functional path
   tracker band           935      80.555         0       0.000       692      52.750       162      12.072
   macro array            136      11.547       365      28.912       423      33.519       225      18.415
   elsewhere              159      13.662         1       0.102       482      37.879       155      12.233

Scan-in hops are the largest class (43% of the hold repair cells), and input
ports come next (33%). Every input-port chain starts at a port buffer. Of these
cells, 1,010 lie on the fabric's write data and byte enables, whose loads are
mostly the D pins of the ingress FIFO, and 935 stand in the tracker band. The repair on placement
estimates (``4_cts``) inserted 78% of the cells and the repair on global routes
the rest, save the 9 that the setup repair of the clock tree stage added
(its log reports "Inserted 9 hold buffers"). The repair on extracted routes
added none, and its database is equal to the byte to that of detailed routing.
Nearly half of the cells stand in the tracker band. All macro write pin cells
but one lie within the macro array, in its channels and the gap between its rows.

The 213 delay cells are 197 scan-in hops and 16 functional paths, the count of
record ``hold_pins``. One load counted as a macro write pin is a read address
pin (``u_linebuf.u_data1.u_ram/raddr_in``), since the rule takes any macro pin.
The hold repair cells take 301.6 um2, 3.2% of sign-off's cell area of
9,558.8 um2.

Power
-----

Sign-off's table at TT, in mW, with each group's share of the table's total:

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
     - Share
   * - macros
     - 10
     - 53.800
     - 0.501
     - 1.289
     - 55.590
     - 71.39%
   * - clock tree
     - 595
     - 2.053
     - 3.058
     - 0.038
     - 5.148
     - 6.61%
   * - registers
     - 10,202
     - 9.440
     - 0.942
     - 0.030
     - 10.413
     - 13.37%
   * - hold repair cells
     - 3,735
     - 0.698
     - 0.267
     - 0.004
     - 0.969
     - 1.24%
   * - delay cells
     - 213
     - 0.005
     - 0.001
     - 0.000
     - 0.006
     - 0.01%
   * - other combinational logic
     - 50,362
     - 1.230
     - 4.447
     - 0.066
     - 5.742
     - 7.37%
   * - fill, decap and taps
     - 75,913
     - 0
     - 0
     - 0
     - 0
     - 0
   * - all (the table's total)
     - 141,030
     - 67.225
     - 9.216
     - 1.427
     - 77.869
     - 100%

The groups add up to the table's total of 77.8685 mW. Against
``report.json`` (lines of ``power_groups.rpt``)::

   sign-off figure              sign-off     groups  difference  groups
   macro_power_mw                75.5902    55.5902     20.0000  macros
   clock_power_mw                 5.1481     5.1481      0.0000  clock tree
   sequential_power_mw           10.4126    10.4126      0.0000  registers
   combinational_power_mw         6.7176     6.7176      0.0000  hold repair cells, top-margin delay cells, other combinational logic, fill, decap and taps
   internal_power_mw             67.2252    67.2252      0.0000  all instances
   switching_power_mw             9.2163     9.2163      0.0000  all instances
   leakage_power_mw               1.4270     1.4270      0.0000  all instances
   power_mw                      97.8685    77.8685     20.0000  macros, clock tree, registers, hold repair cells, top-margin delay cells, other combinational logic, fill, decap and taps
   sign-off's macro figure exceeds the table's macros by 20.0000 mW, 2.0000 mW for each of 10

Sign-off's clock and sequential figures equal the clock tree and the
registers, and its combinational figure equals the four remaining groups
together, so its classes and these coincide on this layout. Its macro figure
and its total are 20.0 mW above the table, 2.0 mW for each macro. The table
holds what the macro's Liberty gives, and sign-off adds the 2 mW per macro that
the specification counts for IR drop and the ``[power]`` table of
``signoff/sbe.limits.toml`` states. The hold repair cells draw 0.97 mW, 1.2% of
the table's total and 1.0% of sign-off's 97.87 mW, most of it internal power,
and the delay cells draw 6 uW.

ECO revision
------------

``make hold-count BUILD_DIR=build/sbe_eco`` reads the base's stages and the
ECO's three databases, and counts as stage ECO the cells that the base's final
DEF does not hold. It found 3,765 hold repair cells and 245 delay cells, of
which 30 and 32 are new in the ECO. ``make power-groups
BUILD_DIR=build/sbe_eco POWER_SIGNOFF_DIR=build/signoff-release-eco`` split
that revision's 98.35 mW in the same way. ``build/signoff/sbe_eco`` holds an
older ECO layout (DEF ``83cbad82...``), and the script refused it.

Not checked
-----------

The class follows the connections only. A cell on a net with loads of two
classes is counted once, in the first class of the order above, and the count
does not say which path's hold each cell repairs. The stage rests on names, so
a cell removed in one stage whose name came back in a later one would take the
earlier stage. The power is sign-off's table as written, whose macro figures
come from the macro's typical-only Liberty and whose activity leaves out
glitches, so it is an estimate. The two new script tests were run alone.
``make script-tests`` as a whole, which first makes the base's views, was not
run.
