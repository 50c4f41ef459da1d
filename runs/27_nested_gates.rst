==============================================
Run 27: gates with gates below them are padded
==============================================

1 Run
=====

Run 27 is ``make signoff RECORD=--record`` from a clean clone of commit
5e86b89 with an empty build folder, on 8 threads, started at 20:43 on
2026-12-22 beside the checks of run 26. Against run 26 it changes only the
early-gate pad of the clock stage.

In runs 25 and 26 the 65 registers of ``u_atan``'s gate arrived 393.8 to
396.7 ps at SS against a register mean of 454.4 ps, and set the early end
of the balanced group (89.6 ps against the 80 ps budget). The gate drives a
gate that synthesis inferred (``_92181_``, 11 registers) besides its
registers. The pad pass read a gate's registers through buffers alone and
passed over any gate with a gate below it, so it never took ``u_atan``'s
gate. Four other gates have gates below them (``u_accum``,
``u_det``, ``u_norm`` and ``u_cdc``'s hold gate). Commit 5e86b89 judges a
gate by all registers below it, its own and those of the gates below it,
and takes the gates from the root down, so that a gate below a padded one
is judged with its new arrival.

2 Clock stage
=============

The first pass padded ``u_atan``'s gate with one buffer (76 registers,
30.7 ps ahead on the estimate). ``_92181_`` then needed no pad of its own.
The next table compares the clock stage with run 26's (``cts.rpt``,
estimated parasitics).

.. table:: Clock stage at SS, estimated parasitics

   ====================================  ==============  ==============
   Figure                                Run 26          Run 27
   ====================================  ==============  ==============
   WNS, TNS at the end of the stage      +3.4, 0         +9.6, 0
   Hold SS, FF                           18.0, 4.0 ps    18.0, 3.5 ps
   Hold buffers                          5,418           5,348
   Early-gate pads, first and second     10, 6           12, 5
   Earliest, mean, latest register       437.5, 469.1,   448.2, 470.5,
                                         512.6 ps        512.6 ps
   Port register lead, lag               14.2, 25.8 ps   15.6, 24.4 ps
   Cells                                 70,250          70,133
   ====================================  ==============  ==============

3 Routing and final database
============================

Global routing had no overflow, and its repair ended at +2.2 ps and 0 TNS
at SS (run 26: -6.4 ps and -25.1 ps). Detailed routing ended with no
violation. The ECO found +6.4 ps of setup and -2.4 ps of hold at FF on the
routed parasitics, made 11 hold swaps to LVT, added 351 hold buffers and
rerouted with no violation.

.. table:: Final database, flow's mode, SPEF of the final extraction (``final.rpt``)

   ======================  ==========  ==========
   Figure                  Run 26      Run 27
   ======================  ==========  ==========
   WNS, TNS at SS          +7.6, 0     +4.7, 0
   Hold at SS, FF          16.1, 8.9   22.6, 6.8
   Cells                   70,825      70,719
   Cell area (um2)         10,444.5    10,433.7
   ======================  ==========  ==========

On the detailed-route database with its SPEF at SS, before the ECO, the
balanced group spread from 418.6 ps (``u_atan``'s registers) to 482.2 ps
(a fetch gate), 63.6 ps, against 393.8 to 483.4 ps in run 26.

4 Targets and views
===================

The target check passed all ten items. The balanced group spreads over
63.4 ps at SS (418.0 to 481.5 ps, mean 454.7 ps) against 80 ps and 42.0 ps
at FF, and the SRAM clock pins lie within 15.2 ps of the register mean.
The fetch lane gate of the useful-skew group leads the balanced mean by
21.3 ps against its plan of 13.6 ps.

The view check failed on two of 12,408 items: the clock-to-output of
``apb_prdata[7]`` for a rising ``pclk`` at SS, in both modes, was 4.15 ps
early in the model (1,022.37 ps against 1,026.52 ps flat), over the
tolerance of 4.0 ps. The model writer gives each output the capacitance of
its port wire as a pin capacitance (1.266 fF on ``apb_prdata[7]``), which
a top leaves out of the load, so the tables are read without it. Commit
6a3c894 folds that capacitance into each output's tables and clears the
pin capacitance. The six model sessions of that commit's view stage, run
by hand on this run's final database and SPEF in a scratch folder, gave
models that passed all 12,408 items. Every delay to an output was then
early by 0.22 to 0.87 ps.

5 Sign-off
==========

The sign-off command ended ``SIGNOFF FAIL`` with 29 checks passed and
``rebuilt`` failed. The committed views at commit 5e86b89 are run 26's, so
only the LEF matched (1 of 9 items). ``make signoff`` ended ``signoff: 11
passed, 2 failed``, the failed steps being the view check and the sign-off
command. Every fault case failed as it must.

.. table:: Sign-off figures, run 27

   ===============================  =====================================
   Figure                           Value
   ===============================  =====================================
   Setup ``func`` SS, TT, FF        +4.7, +156.6, +224.2 ps
   Hold ``func`` SS, TT, FF         +22.6, +16.2, +8.7 ps
   Setup ``shift`` SS (ports)       +37.6 ps
   Hold ``shift`` SS, TT, FF        +22.6, +16.2, +8.7 ps
   Port skew, ``clk``, SS           36.1 ps against 47.05 ps
   Clock slew at TT                 28.4 ps against 60 ps
   Static IR drop, VDD and VSS      14.0 mV (2.00%), 8.6 mV (1.23%)
   Power at TT, workload            51.6 mW
   Placed cells, cell area          70,719, 10,433.7 um2
   ===============================  =====================================

6 Next run
==========

Commit 5a56837 committed this run's views, and commit 6a3c894 the view
fold with the views rebuilt by hand as in section 4. Run 28 builds commit
6a3c894 from a clean clone. Its layout stages are those of run 27, so it
should give run 27's database, pass ``rebuilt`` with the committed views
and pass the view and target checks. Its placement, scan and clock stage
databases equal this run's byte for byte. It was in global routing when
this record was written.
