Hold margin for the switch top: repair margins of 6 ps
=====================================================

The block's hold slack at FF is +3.4 ps (base) and +2.4 ps (ECO) after the
8 ps clock uncertainty, and a top's flat timing can read hold inside a block 4
to 6 ps worse than the block's own timing does. This run asked every hold
repair of the flow for 6 ps in place of 2 ps, to see whether the layout can keep
that much more at no other cost. It is an experiment on commit 7409569: a
scratch clone with the two settings of ``flow/settings.tcl`` changed, nothing
of it committed, so it rebuilds only by making that change again::

   set hold_margin_estimate 6
   set hold_margin_extracted 6

``make final`` then ran the base on 8 threads (11 min 36 s) and ``make eco``
the ECO stage on 4 threads (526 s). Sign-off timed the base with ``signoff run
signoff/sbe.toml --only slack,clocks,electrical -j 4 --out
build/signoff-hold6-slack``; the ECO layout was timed only by the flow's timer.

.. image:: img/hold_margin_top.png
   :width: 400

Results
-------

The flow's figures come from the final database, extracted and timed with the
fast corner alone, the way sign-off times hold (``report_checks -path_delay min
-format end -slack_max 8``). The sign-off figures come from its FF hold and SS
setup reports of ``func``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (margin 2 ps)
     - This run (margin 6 ps)
   * - sign-off hold WNS at FF, base
     - +3.4 ps
     - +2.2 ps
   * - sign-off setup WNS at SS, base
     - +65.6 ps
     - +55.9 ps
   * - flow hold WNS at FF, base
     - +3.56 ps
     - +3.29 ps
   * - base endpoints under 6 ps, under 8 ps
     - 27, 212
     - 7, 40
   * - flow hold WNS at FF, ECO
     - +2.58 ps
     - +3.50 ps
   * - ECO endpoints under 6 ps, under 8 ps
     - 30, 207
     - 8, 41
   * - base design area (final stage's report)
     - 12,007 um2
     - 12,031 um2

Sign-off passed its slack and electrical checks on this layout. Its worst hold
path is again a scan-in hop, from ``u_linebuf.g_stage[1].data_q[40]`` to
``u_ingress.g_slot[0].data_q[100]/SI``, now with one hold buffer on it.

Diagnosis
---------

The larger margin cut the number of endpoints near the limit by a factor of
five, but not the worst one. The repairs on the placement estimate and on the
global routes added 3,053 and 886 hold buffers, against 2,922 and 804 in the
release, and both read the worst endpoints as met: they are scan-in hops whose
capture clock arrives some 33 ps after the launch clock, and the estimates read
them several ps longer than the extracted routes do. Only the last repair, on
the extracted routes, sees them. At 6 ps it asked for 761 hold buffers and 552
resized cells at once; their incremental route overflowed (30,645), left
172,434 violations, and the round was undone (DPL-0033), so that step added
nothing. The worst endpoint therefore kept what the earlier steps left it.

Outcome
-------

Not adopted: the worst hold slack fell by 1.2 ps and setup by 9.7 ps. The
release keeps 2 ps. What would close the gap is a step after the extracted
repair that puts one delay cell on each of the few endpoints still under the
margin (7 and 8 with these settings, 27 and 30 in the release) and routes only
those nets again. It was not tried: it changes both released layouts, which
would need the ECO stage, both sign-offs, the release runs and the DRC draws
again. The open item in the README stands, with the integration notes' request
that the top time hold flat.

That step was tried afterwards, with a target of 8 ps, and adopted: record
``hold_pins``.
