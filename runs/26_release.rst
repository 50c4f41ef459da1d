=============================================
Run 26: release 1.0, a clean build of 052ee08
=============================================

1 Run
=====

Run 26 is ``make signoff RECORD=--record`` from a clean clone of commit
052ee08 with an empty build folder, on 8 threads. It started at 17:35 on
2026-12-22, was stopped at global routing by the end of a session, and was
resumed at the same commit in the same build folder at 18:57. No commit
was pulled in during the run. Commit 052ee08 holds the flow of run 25 and
run 25's hand-off views in ``views/``. ``signoff run signoff/ted.toml
--release`` then ran in the same build folder with its own output folder.
Run 26 is the release run of 1.0.

2 Repeatability
===============

Every stage database of run 26 equals run 25's byte for byte, from the
clock stage (``4_2_cts.odb``) through global and detailed routing to
``final.odb`` (sha256 5252d3b8c465...). ``final.v``, the netlists with and
without supply pins and every Liberty, LEF and SDC view equal run 25's and
the committed views. ``final.spef`` differs only in its ``*DATE`` line and
``final.gds`` in 1,116 bytes of write times, and KLayout's ``LayoutDiff``
finds the two layouts equal. The stage figures
of run 25's record (runs/25_gates_repadded.rst, sections 2 and 3) are
therefore run 26's, and the next table repeats the main ones.

.. table:: Stage figures, run 26

   ========================================  ==================================
   Figure                                    Value
   ========================================  ==================================
   Synthesis cells                           51,602
   Clock stage WNS, TNS at SS (estimate)     +3.4 ps, 0
   Hold buffers after the tree               5,418
   Global route repair WNS, TNS at SS        -6.4 ps, -25.1 ps, no overflow
   Detailed route violations                 0
   ECO                                       2 LVT swaps, 315 hold buffers,
                                             0 violations after the reroute
   Final cells, cell area                    70,825, 10,444.5 um2
   ========================================  ==================================

The cell breakdown (``cell_breakdown.rpt``) gives the final count by
origin, as the next table shows.

.. table:: Cell breakdown, run 26

   ==========================================  ========
   Origin                                      Cells
   ==========================================  ========
   Synthesis, left in the final database       50,714
   Placement and scan stitching                11,264
   Clock stage, tree, pads and repair          2,847
   Clock stage, hold repair                    5,418
   Global route repair                         267
   ECO hold repair                             315
   Total                                       70,825
   ==========================================  ========

3 Project checks
================

``make signoff`` ended ``signoff: 12 passed, 1 failed``. The failed step
is the target check, on the balanced group spread at SS (89.6 ps against
80 ps). Every other target passed (99.3% of flops behind clock gates,
20.9% SLVT cells, mean register arrival 454.4 ps at SS, SRAM branches
within 24.9 ps of the mean), and every fault case failed as it must. The
power check gave 2.4% idle and 6.5% tracking against full load (37.4 mW of
standard-cell power at TT). The view check passed all 12,408 items, the
scan shift check all nine chains and the floorplan check 45 items.

4 Sign-off
==========

The sign-off command ended ``SIGNOFF PASS`` with 30 checks passed, and
``frozen``, ``antenna``, ``levels`` and ``record`` with nothing to judge.
``rebuilt`` passed 9 of 9. Its figures equal run 25's, the simulation time
of the RTL aside.

.. table:: Sign-off figures, run 26

   ===============================  =====================================
   Figure                           Value
   ===============================  =====================================
   Setup ``func`` SS, TT, FF        +7.6, +171.6, +239.6 ps
   Hold ``func`` SS, TT, FF         +16.1, +15.3, +8.9 ps
   Setup ``shift`` SS, TT, FF       +38.5, +240.0, +354.1 ps
   Hold ``shift`` SS, TT, FF        +16.1, +15.3, +8.9 ps
   Port skew, ``clk``, SS           33.8 ps against 47.05 ps
   Clock slew at TT                 31.0 ps against 60 ps
   Static IR drop, VDD and VSS      13.7 mV (1.96%), 8.7 mV (1.24%)
   Power at TT, workload            51.6 mW (23.7 mW in the four SRAMs)
   Placed cells, cell area          70,825, 10,444.5 um2
   ===============================  =====================================

5 Release bars
==============

``signoff run signoff/ted.toml --release`` ended ``SIGNOFF FAIL`` with 30
checks passed and ``faults`` failed. The release bars run every
``[[fault]]`` entry, and five of the six passed. The entry of the target
check (``targets_tree_and_cells``) stopped before its fault was planted,
since ``make check-targets`` fails on the clean copy:

.. code-block:: text

   error targets_tree_and_cells: the command fails without the fault:
   make: *** [Makefile:304: check-targets] Error 1

The clean copy fails on the balanced spread alone, so the release bars
wait for that target.

6 Balanced spread
=================

On the final database with its SPEF at SS, the 65 registers of
``u_atan``'s gate arrive 393.8 to 396.7 ps against a mean of 454.4 ps, and
the next earliest of the balanced group 420.6 ps. The gate drives, besides
its registers, a gate that synthesis inferred (``_92181_``, 11 registers).
The pad pass reads a gate's registers through buffers only and passes over
a gate with any gate below it, so ``u_atan``'s gate was never padded.
Commit 5e86b89 pads such a gate by the lead of all registers below it,
taking the gates from the root down. It is tried in run 27.
