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
whole run's draw, the ECO layout has now had three draws of 50 windows. Seeds 3
and 4 were not run on it.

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
