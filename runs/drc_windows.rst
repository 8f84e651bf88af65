DRC windows by seed
===================

Sign-off's drc check runs the flow's KLayout deck on 50 of the die's 247 windows
in each run and draws others with ``--seed``. Four runs with seeds 1 to 4, each
with its own output folder (``signoff run signoff/sbe.toml --only drc --seed N
-D layout=sbe-r5 --out build/signoff-drc5-seedN -j 2``), were made on the final
base layout of record ``signoff_fourth``. The same four seeds had run before on
the layout of the ``make signoff`` run from a clean checkout (record
``make_signoff_clean``), which was placed and routed again afterwards.

The report names a window only by number (``drc/windowN.gds``). Its place was
read from the clip of each window's GDS and is given below as column and row of
the die's 19 by 13 grid of windows, counted from the southwest corner. A seed
draws the same windows on both layouts. Together the four seeds drew 132 of the
247 windows, beside the draw of the whole run.

Every run passed on both layouts: 0 markers in rules that the check judges, and
the GDS equal to the database in wires and cells. The markers below lie in rules
that stock ASAP7 blocks break too, which sign-off counts but does not judge and
which the specification accepts for ASAP7. None was fixed.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Seed
     - Windows (column,row)
     - Markers in stock rules, final base layout
   * - 1
     - 0,11 1,8 1,9 2,2 2,5 2,8 2,12 3,0 3,2 3,6 4,2 4,3 4,5 4,7 4,8 4,10 4,11 5,4 5,5 5,6 5,7 5,8 5,10 6,4 6,5 6,7 6,8 6,9 6,12 7,0 7,1 8,3 8,4 8,8 8,11 9,7 10,1 11,0 11,1 12,0 12,2 12,4 13,10 14,7 14,9 17,3 17,11 18,3 18,5 18,12
     - 45,002 in 16 rules: V5.M6.AUX.2 21084, V7.M8.AUX.2 5620, M4.S.5 3943, M8.W.2 3850, V2.M3.AUX.2 3814, M1.S.2 2251, LIG.S.4-5 2003, M5.S.5 1729, V6.M7.AUX.2 602, V0.S.1 44, M8.S.8 31, M4.S.3 11, M4.S.4 11, LIG.LISD.S.7 4, V1.S.4 3, LIG.SDT.S.8 2
   * - 2
     - 0,6 0,7 1,2 1,5 2,0 2,5 2,6 2,10 2,11 3,10 3,11 3,12 4,5 4,6 4,7 4,8 4,10 4,11 5,2 5,5 5,7 5,8 6,3 6,7 6,10 7,5 7,11 8,1 8,7 8,11 9,1 9,4 9,5 9,6 9,7 11,3 12,1 12,7 13,1 14,10 14,12 15,10 16,7 16,10 16,11 16,12 17,11 17,12 18,2 18,6
     - 41,463 in 15 rules: V5.M6.AUX.2 18132, V7.M8.AUX.2 4813, M8.W.2 4016, V2.M3.AUX.2 3958, M4.S.5 3778, M1.S.2 2588, LIG.S.4-5 2301, M5.S.5 1501, V6.M7.AUX.2 280, V0.S.1 26, M8.S.8 23, LIG.LISD.S.7 16, GATE.S.1 11, M4.S.3 10, M4.S.4 10
   * - 3
     - 1,2 1,5 1,9 1,10 2,1 2,4 2,5 2,6 2,8 2,11 3,1 3,4 3,5 3,9 4,5 4,11 4,12 5,0 5,3 5,4 5,6 5,9 5,10 5,12 6,6 7,2 7,5 8,0 8,1 8,8 8,9 8,11 8,12 9,2 9,4 9,5 9,9 9,12 10,1 12,7 12,10 14,4 14,10 14,12 16,2 16,6 16,9 16,10 18,3 18,11
     - 40,664 in 13 rules: V5.M6.AUX.2 17389, V7.M8.AUX.2 5460, M8.W.2 4002, V2.M3.AUX.2 3912, M4.S.5 3138, M1.S.2 2643, LIG.S.4-5 2314, M5.S.5 1234, V6.M7.AUX.2 501, M8.S.8 32, M4.S.3 15, M4.S.4 13, V0.S.1 11
   * - 4
     - 0,5 1,9 1,10 1,11 2,0 2,5 2,7 2,9 3,11 4,2 4,4 4,6 4,8 4,9 4,10 4,11 5,10 5,11 5,12 6,4 6,7 6,8 6,9 6,11 7,1 7,5 8,1 8,4 8,5 8,7 8,8 9,6 9,8 9,9 9,10 10,10 12,10 13,9 13,11 14,0 14,1 14,3 14,7 14,9 14,10 15,1 16,10 17,2 17,3 18,2
     - 43,242 in 14 rules: V5.M6.AUX.2 19827, V7.M8.AUX.2 5422, M8.W.2 3916, V2.M3.AUX.2 3886, M4.S.5 3674, M1.S.2 2195, LIG.S.4-5 2029, M5.S.5 1644, V6.M7.AUX.2 507, V0.S.1 49, M8.S.8 39, LIG.LISD.S.7 36, M4.S.3 9, M4.S.4 9

On the earlier layout the same draws gave 44,010, 40,381, 40,082, 42,642 markers in stock rules. The
largest groups are the same in every draw: V5.M6.AUX.2, V7.M8.AUX.2, M8.W.2,
V2.M3.AUX.2, M4.S.5, M1.S.2 and LIG.S.4-5. Seed 2 shows 11 markers of GATE.S.1
on the final layout, which the earlier layout did not have in that draw. They lie
in a stock rule and were not traced.

ECO layout
----------

Seeds 1 and 2 ran again on the ECO revision's final layout (record
``eco_merge``), each with its own output folder (``signoff run
signoff/sbe_eco.toml --only drc --seed N --out build/signoff-eco-drc-seedN -j 1``),
beside the ``make signoff`` runs of record ``make_signoff_both``. Both passed: 0
markers in judged rules, and the GDS equal to the database in wires and cells.
The windows, read from the clips as above, match the base's draws but for two or
three windows a seed whose smallest clip lies on another grid square. With the
whole run's draw, the ECO layout had then had three draws of 50 windows; the
draws of the section below added six more.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Seed
     - Windows (column,row)
     - Markers in stock rules, ECO layout
   * - 1
     - 0,11 1,8 1,9 2,2 2,5 2,8 2,12 3,0 3,2 3,6 4,2 4,3 4,5 4,7 4,8 4,10 4,11 5,3 5,4 5,5 5,6 5,7 5,8 5,10 6,4 6,5 6,7 6,8 6,12 7,0 7,1 7,9 8,4 8,8 8,11 9,7 10,1 11,0 11,1 12,0 12,2 12,4 13,10 14,7 14,9 17,3 17,11 18,3 18,5 18,12
     - 49,125 in 16 rules: V5.M6.AUX.2 23708, V7.M8.AUX.2 5620, M4.S.5 4932, M8.W.2 3850, V2.M3.AUX.2 3814, M1.S.2 2251, M5.S.5 2146, LIG.S.4-5 2003, V6.M7.AUX.2 602, LIG.LISD.S.7 80, V0.S.1 63, M8.S.8 31, M4.S.3 10, M4.S.4 10, V1.S.4 3, LIG.SDT.S.8 2
   * - 2
     - 0,6 0,7 1,2 1,4 1,5 2,0 2,5 2,6 2,10 2,11 3,10 3,11 3,12 4,5 4,6 4,7 4,8 4,10 4,11 5,2 5,5 5,6 5,7 5,8 6,3 6,7 6,10 7,5 7,11 8,1 8,7 8,11 9,4 9,5 9,7 11,2 11,3 11,4 12,7 13,1 14,10 14,12 15,10 16,7 16,10 16,11 16,12 17,11 17,12 18,2
     - 45,731 in 15 rules: V5.M6.AUX.2 20838, V7.M8.AUX.2 4969, M4.S.5 4772, M8.W.2 3980, V2.M3.AUX.2 3922, M1.S.2 2549, LIG.S.4-5 2243, M5.S.5 1972, V6.M7.AUX.2 344, LIG.LISD.S.7 48, V0.S.1 34, M8.S.8 31, GATE.S.1 11, M4.S.3 9, M4.S.4 9

The ECO layout shows 4,123 and 4,268 more stock markers than the base in the
same draws, most of them V5.M6.AUX.2 (+2,624 and +2,706), M4.S.5, M5.S.5 and
LIG.LISD.S.7, where the rerouted signal nets and the new cells lie. They are in
stock rules, and were not traced further.

Further draws on a replacement machine
--------------------------------------

On the new machine of record ``make_signoff_both``, whose ``make signoff``
rebuilt both layouts to the byte, seeds 5 to 11 ran on the base layout and seeds
3 to 11 on the ECO layout, each with its own output folder and on 2 threads
(``signoff run signoff/sbe.toml --only drc --seed N --out
build/signoff-drc-seedN -j 2``, and ``signoff/sbe_eco.toml`` with
``build/signoff-eco-drc-seedN``). Each took 42 to 47 minutes. Every one passed:
0 markers in judged rules, and the GDS equal to the database in wires and cells.

The tables below come from ``scripts/drc_windows.py``, which reads a run's
output folder: the window clips for their place and ``violations.txt`` for the
markers by rule, whose sum equals the count in sign-off's note for every run
here. It places a window by the edges of the clip's layer extents, each of which
lies about 0.6 um outside the window's grid square, and takes the square most
edges agree on. The first tables above came from the smallest clip of each
window instead, which can fall on a neighbouring square where a macro, which has
no layout of its own, fills most of the window; their lists may be one square
off for two or three windows a seed. The script stops on a marker line it cannot
read, and was seen to do so on a line of four fields. The whole run's draw is
that of the ``make signoff`` run on the same machine.

Base layout:

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Seed
     - Windows (column,row)
     - Markers in stock rules
   * - 5
     - 0,9 1,4 1,6 1,10 1,11 2,3 2,9 2,10 3,1 3,2 4,0 4,2 4,6 4,7 4,9 4,10 5,1 5,5 5,7 5,8 5,9 5,10 5,11 6,1 6,2 6,7 6,8 6,9 6,10 7,3 7,4 8,2 8,3 8,9 8,10 9,2 9,3 9,7 10,1 10,6 10,10 11,5 12,0 12,8 13,11 14,6 14,12 15,10 15,12 18,7
     - 41,826 in 13 rules: V5.M6.AUX.2 19305, V7.M8.AUX.2 4472, M8.W.2 3830, V2.M3.AUX.2 3830, M4.S.5 3806, M1.S.2 2417, LIG.S.4-5 2206, M5.S.5 1665, V6.M7.AUX.2 214, V0.S.1 40, M4.S.3 15, M8.S.8 15, M4.S.4 11
   * - 6
     - 0,6 1,4 1,9 1,10 2,1 2,2 2,4 2,5 2,6 2,8 2,10 3,12 4,2 4,3 4,6 4,7 4,8 4,9 4,10 4,11 5,4 5,9 5,10 6,3 6,4 6,12 7,7 7,9 7,10 7,12 8,2 8,7 8,8 8,9 8,11 9,0 9,7 10,2 10,10 10,12 11,6 11,10 12,10 12,11 13,1 14,8 15,2 16,2 16,10 18,6
     - 43,206 in 15 rules: V5.M6.AUX.2 19531, V7.M8.AUX.2 4313, M8.W.2 4158, V2.M3.AUX.2 4068, M4.S.5 3929, M1.S.2 2774, LIG.S.4-5 2487, M5.S.5 1747, V6.M7.AUX.2 72, V0.S.1 58, LIG.LISD.S.7 24, M4.S.3 15, GATE.S.1 11, M4.S.4 11, M8.S.8 8
   * - 7
     - 0,5 0,8 1,6 1,11 2,1 2,5 2,7 2,10 2,11 2,12 3,2 3,4 3,9 3,11 4,4 4,6 4,7 5,7 5,8 5,10 5,12 6,1 6,6 6,7 6,8 6,9 7,2 7,7 7,8 7,11 8,3 8,8 8,9 8,10 8,11 9,9 9,10 9,12 10,6 10,10 11,2 11,5 12,1 12,10 13,8 14,2 14,5 14,6 14,10 15,0
     - 45,624 in 15 rules: V5.M6.AUX.2 21082, V7.M8.AUX.2 4930, M4.S.5 4329, M8.W.2 4142, V2.M3.AUX.2 4114, M1.S.2 2518, LIG.S.4-5 2207, M5.S.5 1909, V6.M7.AUX.2 272, LIG.LISD.S.7 32, V0.S.1 28, M8.S.8 22, M4.S.3 16, M4.S.4 12, GATE.S.1 11
   * - 8
     - 1,2 1,4 1,9 1,10 1,11 1,12 2,4 2,6 2,8 2,10 3,4 3,11 3,12 4,2 4,9 4,10 4,11 4,12 6,3 6,6 6,8 6,9 7,1 7,6 7,8 7,10 7,11 8,0 8,6 8,10 9,4 9,5 9,6 9,7 9,9 9,10 9,11 10,1 10,2 10,9 10,10 11,2 12,1 13,11 14,12 15,0 15,2 15,9 17,8 18,11
     - 42,999 in 15 rules: V5.M6.AUX.2 19378, V7.M8.AUX.2 5629, M8.W.2 3812, V2.M3.AUX.2 3784, M4.S.5 3517, M1.S.2 2483, LIG.S.4-5 2203, M5.S.5 1498, V6.M7.AUX.2 615, V0.S.1 29, M8.S.8 24, GATE.S.1 11, LIG.LISD.S.7 8, M4.S.3 4, M4.S.4 4
   * - 9
     - 0,8 1,7 2,1 2,8 2,9 2,12 3,8 3,10 4,0 4,4 4,5 4,6 4,7 5,4 5,5 5,7 5,11 5,12 6,1 6,2 6,3 6,7 6,10 7,0 7,1 7,2 7,4 7,8 7,9 7,10 7,11 7,12 8,6 8,12 9,1 9,4 9,12 11,2 12,1 12,9 13,11 14,1 14,2 15,3 15,10 16,1 16,12 17,3 17,6 18,8
     - 43,213 in 15 rules: V5.M6.AUX.2 19062, V7.M8.AUX.2 5578, M8.W.2 4000, V2.M3.AUX.2 3908, M4.S.5 3628, M1.S.2 2578, LIG.S.4-5 2319, M5.S.5 1453, V6.M7.AUX.2 546, LIG.LISD.S.7 64, V0.S.1 28, M8.S.8 24, GATE.S.1 11, M4.S.3 7, M4.S.4 7
   * - 10
     - 0,5 0,8 1,4 1,8 1,11 2,1 2,4 2,5 2,6 2,7 2,9 2,10 3,0 3,5 3,10 3,11 4,3 4,6 4,7 4,11 5,4 6,2 6,5 6,7 6,8 6,9 6,11 6,12 7,3 7,7 7,10 8,8 9,1 9,3 9,5 9,7 9,8 9,10 10,8 11,0 11,2 11,9 12,0 12,1 13,8 13,9 14,0 14,12 17,11 17,12
     - 43,803 in 14 rules: V5.M6.AUX.2 19714, V7.M8.AUX.2 5722, M8.W.2 3938, V2.M3.AUX.2 3910, M4.S.5 3760, M1.S.2 2365, LIG.S.4-5 2111, M5.S.5 1610, V6.M7.AUX.2 604, M8.S.8 31, V0.S.1 13, GATE.S.1 11, M4.S.3 7, M4.S.4 7
   * - 11
     - 0,6 1,6 1,8 1,9 1,11 2,2 2,7 2,8 2,9 3,7 3,9 3,10 3,11 3,12 4,0 4,3 4,4 4,6 4,7 4,8 4,11 5,11 6,0 6,4 6,7 6,8 6,9 6,11 7,1 7,4 7,5 7,10 8,3 8,5 8,9 8,11 8,12 9,3 9,8 9,10 11,6 11,10 13,10 14,1 14,2 16,11 17,6 17,8 17,11 18,4
     - 44,047 in 15 rules: V5.M6.AUX.2 20154, V7.M8.AUX.2 4585, M4.S.5 4221, M8.W.2 4170, V2.M3.AUX.2 4108, M1.S.2 2458, LIG.S.4-5 2241, M5.S.5 1786, V6.M7.AUX.2 159, LIG.LISD.S.7 64, V0.S.1 54, M4.S.3 16, M4.S.4 12, GATE.S.1 11, M8.S.8 8
   * - whole run
     - 2,4 2,6 2,7 2,8 2,12 3,1 3,3 3,6 3,7 3,9 3,10 4,2 4,3 4,4 4,5 4,7 4,8 4,9 4,10 4,11 5,6 5,7 5,9 5,10 5,11 6,0 6,4 6,6 6,10 6,12 7,2 7,3 7,10 8,3 8,5 8,10 8,11 9,3 9,10 10,11 12,2 12,6 13,1 14,10 14,12 15,11 16,0 16,2 17,10 17,11
     - 43,861 in 15 rules: V5.M6.AUX.2 20161, M8.W.2 4246, V7.M8.AUX.2 4230, V2.M3.AUX.2 4190, M4.S.5 4144, M1.S.2 2588, LIG.S.4-5 2350, M5.S.5 1851, V0.S.1 44, LIG.LISD.S.7 20, M4.S.3 14, M4.S.4 14, V6.M7.AUX.2 4, V1.S.4 3, LIG.SDT.S.8 2

ECO layout:

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Seed
     - Windows (column,row)
     - Markers in stock rules
   * - 3
     - 1,2 1,5 1,9 1,10 2,1 2,4 2,5 2,6 2,8 2,11 3,1 3,4 3,5 3,9 4,5 4,11 4,12 5,0 5,3 5,4 5,6 5,9 5,10 5,12 6,6 7,2 7,5 8,0 8,1 8,8 8,9 8,12 9,2 9,4 9,5 9,11 9,12 10,1 10,9 12,7 12,11 14,4 14,10 14,12 16,2 16,6 16,9 16,10 18,3 18,11
     - 44,786 in 14 rules: V5.M6.AUX.2 20117, V7.M8.AUX.2 5460, M8.W.2 4002, M4.S.5 3991, V2.M3.AUX.2 3912, M1.S.2 2643, LIG.S.4-5 2314, M5.S.5 1710, V6.M7.AUX.2 501, LIG.LISD.S.7 68, M8.S.8 32, V0.S.1 28, M4.S.3 5, M4.S.4 3
   * - 4
     - 0,5 1,9 1,10 1,11 2,0 2,5 2,7 2,9 3,11 4,2 4,4 4,6 4,8 4,9 4,10 4,11 5,1 5,5 5,10 5,11 5,12 6,4 6,7 6,8 6,9 6,11 7,1 7,5 8,1 8,4 8,5 8,7 8,8 9,6 9,8 9,9 9,10 10,10 12,11 13,8 14,0 14,1 14,3 14,7 14,10 15,1 16,10 17,2 17,4 18,2
     - 47,044 in 14 rules: V5.M6.AUX.2 22348, V7.M8.AUX.2 5196, M4.S.5 4831, M8.W.2 3882, V2.M3.AUX.2 3852, M1.S.2 2226, M5.S.5 2043, LIG.S.4-5 2042, V6.M7.AUX.2 443, LIG.LISD.S.7 72, V0.S.1 57, M8.S.8 32, M4.S.3 11, M4.S.4 9
   * - 5
     - 0,9 1,4 1,6 1,10 1,11 2,3 2,9 2,10 3,1 3,2 4,0 4,2 4,6 4,7 4,9 4,10 5,1 5,5 5,7 5,8 5,9 5,10 5,11 6,1 6,2 6,7 6,8 6,9 6,10 7,3 7,4 8,2 8,3 8,9 8,10 9,2 9,3 9,7 10,1 10,6 10,10 11,5 12,0 12,8 13,11 14,6 14,12 15,10 15,12 18,7
     - 45,404 in 14 rules: V5.M6.AUX.2 21566, M4.S.5 4691, V7.M8.AUX.2 4472, M8.W.2 3830, V2.M3.AUX.2 3830, M1.S.2 2417, LIG.S.4-5 2206, M5.S.5 2072, V6.M7.AUX.2 214, V0.S.1 47, LIG.LISD.S.7 28, M8.S.8 15, M4.S.3 9, M4.S.4 7
   * - 6
     - 0,6 1,4 1,9 1,10 2,1 2,2 2,4 2,5 2,6 2,8 2,10 3,12 4,2 4,3 4,6 4,7 4,8 4,9 4,10 4,11 5,4 5,9 5,10 6,3 6,4 6,12 7,7 7,9 7,10 7,12 8,2 8,7 8,8 8,9 8,11 9,0 9,7 10,2 10,10 10,12 11,6 11,10 12,10 12,11 13,1 14,8 15,2 16,2 16,10 18,6
     - 46,980 in 15 rules: V5.M6.AUX.2 21784, M4.S.5 4933, V7.M8.AUX.2 4313, M8.W.2 4158, V2.M3.AUX.2 4068, M1.S.2 2774, LIG.S.4-5 2487, M5.S.5 2200, LIG.LISD.S.7 80, V0.S.1 72, V6.M7.AUX.2 72, GATE.S.1 11, M4.S.3 10, M4.S.4 10, M8.S.8 8
   * - 7
     - 0,5 0,8 1,6 1,11 2,1 2,5 2,7 2,10 2,11 3,2 3,4 3,9 3,11 4,1 4,4 4,6 4,7 5,7 5,8 5,10 5,12 6,1 6,6 6,7 6,8 6,9 7,2 7,7 7,8 7,11 8,3 8,8 8,9 8,10 8,11 9,9 9,10 9,12 10,6 10,10 11,2 11,5 12,1 12,10 13,8 14,2 14,5 14,6 14,10 15,0
     - 48,555 in 15 rules: V5.M6.AUX.2 22852, M4.S.5 5198, V7.M8.AUX.2 4916, M8.W.2 4128, V2.M3.AUX.2 4100, M1.S.2 2510, M5.S.5 2216, LIG.S.4-5 2209, V6.M7.AUX.2 272, LIG.LISD.S.7 60, V0.S.1 35, M8.S.8 22, M4.S.3 14, M4.S.4 12, GATE.S.1 11
   * - 8
     - 1,2 1,4 1,9 1,10 1,11 1,12 2,4 2,6 2,8 2,10 3,4 3,9 3,11 3,12 4,1 4,2 4,9 4,10 4,11 4,12 5,5 6,3 6,6 6,8 6,9 6,11 7,1 7,6 7,10 7,11 8,0 8,6 8,10 9,4 9,5 9,6 9,9 9,10 9,11 10,1 10,2 10,9 10,10 11,2 13,11 14,12 15,0 15,2 15,9 18,11
     - 46,509 in 15 rules: V5.M6.AUX.2 21576, V7.M8.AUX.2 5155, M4.S.5 4904, M8.W.2 3812, V2.M3.AUX.2 3784, M1.S.2 2480, LIG.S.4-5 2200, M5.S.5 2038, V6.M7.AUX.2 457, V0.S.1 34, LIG.LISD.S.7 24, M8.S.8 16, GATE.S.1 11, M4.S.3 9, M4.S.4 9
   * - 9
     - 0,8 1,7 2,1 2,8 2,9 2,12 3,3 3,8 3,10 4,0 4,4 4,5 4,6 4,7 5,4 5,5 5,7 5,11 5,12 6,1 6,2 6,3 6,7 6,10 7,0 7,1 7,2 7,4 7,8 7,9 7,10 7,11 7,12 8,6 8,12 9,1 9,4 9,12 11,2 12,1 12,9 13,11 14,1 14,2 15,3 16,1 16,12 17,3 17,6 18,8
     - 46,974 in 15 rules: V5.M6.AUX.2 21354, V7.M8.AUX.2 5622, M4.S.5 4441, M8.W.2 4044, V2.M3.AUX.2 3952, M1.S.2 2620, LIG.S.4-5 2361, M5.S.5 1810, V6.M7.AUX.2 546, LIG.LISD.S.7 124, V0.S.1 43, M8.S.8 24, M4.S.3 12, GATE.S.1 11, M4.S.4 10
   * - 10
     - 0,5 0,8 1,4 1,8 1,11 2,1 2,4 2,5 2,6 2,7 2,9 2,10 3,0 3,5 3,10 3,11 4,3 4,6 4,11 5,4 5,7 6,2 6,5 6,7 6,9 6,11 6,12 7,3 7,7 7,10 8,8 9,1 9,3 9,5 9,7 9,8 9,10 10,8 10,10 11,0 11,2 11,9 12,0 12,1 13,8 13,9 14,0 14,12 17,11 17,12
     - 46,792 in 15 rules: V5.M6.AUX.2 21446, V7.M8.AUX.2 5712, M4.S.5 4652, M8.W.2 3928, V2.M3.AUX.2 3900, M1.S.2 2401, LIG.S.4-5 2156, M5.S.5 1860, V6.M7.AUX.2 604, LIG.LISD.S.7 56, M8.S.8 31, V0.S.1 21, GATE.S.1 11, M4.S.3 7, M4.S.4 7
   * - 11
     - 1,6 1,8 1,9 1,11 2,2 2,7 2,8 2,9 3,7 3,9 3,10 3,11 3,12 4,0 4,3 4,4 4,6 4,7 4,8 4,11 5,3 5,7 5,11 6,0 6,4 6,7 6,8 6,9 6,11 7,1 7,4 7,5 7,10 8,3 8,5 8,11 8,12 9,3 9,8 9,10 11,6 11,10 13,10 14,1 14,2 16,11 17,6 17,8 17,11 18,4
     - 48,263 in 15 rules: V5.M6.AUX.2 22863, M4.S.5 5447, V7.M8.AUX.2 4551, M8.W.2 4136, V2.M3.AUX.2 4074, M1.S.2 2432, LIG.S.4-5 2208, M5.S.5 2183, V6.M7.AUX.2 159, LIG.LISD.S.7 92, V0.S.1 61, M4.S.3 21, M4.S.4 17, GATE.S.1 11, M8.S.8 8
   * - whole run
     - 2,4 2,6 2,7 2,8 2,12 3,1 3,3 3,6 3,7 3,9 3,10 4,2 4,3 4,4 4,5 4,7 4,8 4,9 4,10 4,11 5,3 5,6 5,7 5,9 5,10 5,11 6,0 6,4 6,6 6,10 6,12 7,2 7,3 7,10 8,3 8,5 8,10 8,11 9,3 9,10 10,11 12,2 12,6 13,1 14,10 14,12 15,11 16,2 17,10 17,11
     - 48,850 in 15 rules: V5.M6.AUX.2 23258, M4.S.5 5457, M8.W.2 4232, V7.M8.AUX.2 4230, V2.M3.AUX.2 4204, M1.S.2 2623, LIG.S.4-5 2381, M5.S.5 2324, LIG.LISD.S.7 52, V0.S.1 52, M4.S.3 14, M4.S.4 14, V6.M7.AUX.2 4, V1.S.4 3, LIG.SDT.S.8 2

One seed draws nearly the same windows on both layouts: seeds 5 and 6 the same
50, seeds 7 and 9 and the whole run all but one, seeds 10 and 11 all but two,
and seed 8 all but four. The ECO layout shows 2,931 to 4,216 more stock markers
than the base in the same seeds, as in the first ECO draws above.

Coverage: with these draws each layout has had twelve draws of 50 windows, with
the first tables' seeds counted by their lists. 195 of the base's 247 windows
and 197 of the ECO layout's were drawn at least once. The draws favour the
logic: of the 52 base windows never drawn, 41 lie in columns 10 to 18, where the
macros fill most of the area, and 10 in columns 0 and 1 along the west edge; of
the ECO layout's 50, 40 and 10. The windows never drawn were not checked.
