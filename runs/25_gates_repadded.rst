=================================================
Run 25: early gates padded again after the balance
=================================================

1 Run
=====

Run 25 is ``make signoff RECORD=--record`` from a clean clone of commit
5301f44 with an empty build folder, on 8 threads, started at 15:13 on
2026-12-22 beside run 24. Against run 23 it pads the early clock gates a
second time, after the branch balance has trimmed the chains above the
first pads, and its clock stage report gives the port registers' lead and
lag on the estimate.

The layout stages ran through to the hand-off views. ``make signoff`` then
stopped at the cell breakdown, which read only the first pad row of the
clock stage report (16 pads in the database, 10 in that row). Commit
052ee08 makes the breakdown add the second row and commits this run's
views. The run was resumed at 052ee08 in the same build folder, where no
layout stage ran again, so its checks and sign-off come from a second
commit. It is not a run of record for that reason. Run 26 builds commit
052ee08 from a clean clone as the release run.

2 Clock stage
=============

The second pass padded four gates: ``_92179_`` with two buffers at 55.9 ps
of lead, the status gate with two at 37.2 ps, the loop filter's gate with
one at 33.0 ps and one fetch gate with one at 12.1 ps. The next table
compares the clock stage with run 23's (``cts.rpt``, estimated parasitics).

.. table:: Clock stage at SS, estimated parasitics

   ====================================  ==============  ==============
   Figure                                Run 23          Run 25
   ====================================  ==============  ==============
   WNS, TNS at the end of the stage      +1.7, 0         +3.4, 0
   Hold SS, FF                           18.0, 4.8 ps    18.0, 4.0 ps
   Hold buffers                          5,049           5,418
   Early-gate pads, first and second     10, 0           10, 6
   Earliest, mean, latest register       414.1, 468.1,   437.5, 469.1,
                                         512.6 ps        512.6 ps
   Port register lead, lag               31.7, 26.8 ps   14.2, 25.8 ps
   Cells                                 69,832          70,250
   ====================================  ==============  ==============

The report row "of them after the balance" gives the second pass's own
count, not a share of the first row's.

3 Routing and final database
============================

Global routing had no overflow. Its repair ended at -6.4 ps and -25.1 ps
of TNS at SS (run 23: -3.6 ps and -6.1 ps), and detailed routing ended with
no violation. The ECO found +1.9 ps of setup and -6.7 ps of hold at FF on
the routed parasitics, made 2 hold swaps to LVT, added 315 hold buffers and
rerouted with no violation.

.. table:: Final database, flow's mode, SPEF of the final extraction (``final.rpt``)

   ======================  ==========  ==========
   Figure                  Run 23      Run 25
   ======================  ==========  ==========
   WNS, TNS at SS          +11.1, 0    +7.6, 0
   Hold at SS, FF          26.7, 1.8   16.1, 8.9
   Cells                   71,233      70,825
   Cell area (um2)         10,470.6    10,444.5
   ======================  ==========  ==========

The cell breakdown (``cell_breakdown.rpt``) gives 50,714 cells of
synthesis, 11,264 from placement and scan, 8,265 from the clock stage (5,418
of them hold buffers), 267 from global route and 315 from the ECO.

4 Clock arrivals, routed
========================

On the final database with its SPEF at SS, the worst port register led the
mean by 33.8 ps (``capture_data[5]_reg``), against 49.9 ps in run 23, and
the worst lagged by 12.5 ps. The target check gives a balanced spread of
89.6 ps against 80 ps (run 23: 94.5 ps). Its early end is now ``u_atan``'s
gate, whose registers came about 60 ps ahead of the mean and which neither
pad pass took, and its late end the fetch gate that the second pass padded
by a whole buffer step for 12.1 ps of lead (28 ps after the mean routed).

5 Sign-off
==========

The sign-off command, run at commit 052ee08 on this build, ended
``SIGNOFF PASS`` with 30 checks passed, ``rebuilt`` among them (the
committed views are this run's), and ``frozen``, ``antenna``, ``levels``
and ``record`` with nothing to judge. ``make signoff`` ended ``signoff: 12
passed, 1 failed``, the failed step being the target check's balanced
spread (89.6 ps against 80 ps); every fault case failed as it must.

.. table:: Sign-off figures, run 25

   ===============================  =====================================
   Figure                           Value
   ===============================  =====================================
   Setup ``func`` SS, TT, FF        +7.6, +171.6, +239.6 ps
   Hold ``func`` SS, TT, FF         +16.1, +15.3, +8.9 ps
   Setup ``shift`` SS, TT, FF       +38.5, +240.0, +354.1 ps
   Hold ``shift`` SS, TT, FF        +16.1, +15.3, +8.9 ps
   Port skew, ``clk``, SS           33.8 ps against 47.05 ps
   Clock slew at TT                 31.0 ps against 60 ps
   Mean register arrival, SS        454.4 ps
   Static IR drop, VDD and VSS      13.7 mV (1.96%), 8.7 mV (1.24%)
   Power at TT, workload            51.6 mW (23.7 mW in the four SRAMs)
   Placed cells, cell area          70,825, 10,444.5 um2
   ===============================  =====================================

6 Not checked
=============

Run 26, the clean build of commit 052ee08, had reached the clock stage
when this record was written. Whether ``u_atan``'s gate escapes the pad
passes because of a gate or an SRAM below it was not traced.
