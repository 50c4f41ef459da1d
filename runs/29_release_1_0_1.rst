==================================
Run 29: release run of 1.0.1
==================================

1 Run
=====

Run 29 is ``make signoff RECORD=--record`` from a clean clone of commit
6820042 with an empty build folder, on 8 threads, started at 04:01 on
2026-12-23 and ended at 07:08, followed by ``signoff run signoff/ted.toml
--release`` in the same build folder with its own output folder
(``build/signoff/release``). No commit was pulled in during the run.

Against commit 6a3c894, whose clean build (run 28) ended with its session
before any sign-off figure, commit 6820042 changes only the fault case of
the target check. Its layout flow, RTL, constraints and committed views
are those of commit 6a3c894.

The target check's ``[[fault]]`` entry planted its fault through
``tests/cases/plant_fault.tcl``, which sourced the case
``tests/cases/targets_fault.tcl`` without the two variables that the case
reads from the target check's own session (the build folder and the skew
group report), so the entry's build stopped with ``can't read
"::skew_groups_file"``. Release 1.0's ``--release`` run never got that far,
because the target check failed on the clean copy first. The plant now
sets both, and a damaged skew group report that the case writes replaces
the build's own. On a copy of run 27's final database the planted case
made the target check fail with 3 items passed and 9 failed, among them
``FAIL flops behind clock gates (%) is 85.1, limit >= 90.0``.

2 Stages
========

Every stage database of run 29 equals run 27's byte for byte, from
placement to ``final.odb``, and the final SPEF differs only in its
``*DATE`` line. The stage figures are therefore run 27's. The next table
gives them, from the stage reports of run 29's build (estimated parasitics
up to global route, the final SPEF at the end, flow's mode).

.. table:: Stage figures, run 29

   ===================  ================================================  =========
   Stage                Figures                                           Cells
   ===================  ================================================  =========
   Placement            WNS +9.4 ps, TNS 0 at SS, hold +8.6 ps             61,782
   Clock stage          WNS +9.6 ps, hold 18.0 ps at SS, 3.5 ps at FF,     70,133
                        5,348 hold buffers
   Global route         No overflow, repair to +2.2 ps and 0 TNS at SS
   Detailed route       No violation
   ECO                  351 hold buffers, 11 hold swaps to LVT, rerouted
                        with no violation
   Final                WNS +4.7 ps at SS, hold 22.6 ps at SS, 6.8 ps at   70,719
                        FF, 10,433.7 um2
   ===================  ================================================  =========

3 Sign-off
==========

``make signoff`` ended ``signoff: 13 passed, 0 failed``, and the sign-off
command ended ``SIGNOFF PASS`` with 30 checks passed and ``frozen``,
``antenna``, ``levels`` and ``record`` not applicable. The ``rebuilt``
check found the committed views equal to those that run 29 built (9 of 9).
The view check passed all 12,408 items and the target check all ten.
Every fault case of the project's checks failed as it must.

The next table gives the sign-off slack at every corner of both modes.

.. table:: Sign-off slack, run 29 (ps)

   ===========  =======  =======  =======
   Slack        SS       TT       FF
   ===========  =======  =======  =======
   Setup func   +4.7     +156.6   +224.2
   Setup shift  +37.6    +238.5   +351.7
   Hold func    +22.6    +16.2    +8.7
   Hold shift   +22.6    +16.2    +8.7
   ===========  =======  =======  =======

The worst setup path at SS runs from ``g_lane[1].u_lane.ax_q[5]_reg`` to
``g_lane[1].u_lane.xy_re[13]_reg`` with +4.7 ps in mode ``func``. It is the
lane multiply, four buffers and 19 logic cells deep, launched behind the
fetch's lane gate (the useful-skew group, which leads the mean) and caught
behind the padded gate of lane 1. The four buffers on the operand's fanout,
three of them left by global placement, take 176 ps before the first
partial product.

.. code-block:: text

   0.4612 ^ g_lane[1].u_lane.ax_q[5]_reg/CLK (SDFHx1_ASAP7_75t_L)
   0.5288 v g_lane[1].u_lane.ax_q[5]_reg/QN (SDFHx1_ASAP7_75t_L)
   0.5591 v place22391/Y (BUFx10_ASAP7_75t_SL)
   0.6493 v place22390/Y (BUFx12f_ASAP7_75t_SL)
   0.6821 v rebuffer30713/Y (BUFx3_ASAP7_75t_L)
   0.7049 v place22389/Y (BUFx6f_ASAP7_75t_L)
   ...
   1.3362 ^ g_lane[1].u_lane.xy_re[13]_reg/D (SDFHx1_ASAP7_75t_L)
   1.3641 ^ g_lane[1].u_lane.xy_re[13]_reg/CLK (SDFHx1_ASAP7_75t_L)
   0.0047   slack (MET)

The worst hold path at FF runs from ``u_fetch.a_x[127]_reg`` to the scan
input of ``u_fetch.a_x[123]_reg`` with +8.7 ps in both modes. It is a
shift path without a cell between the two flops, which sit on different
leaf buffers of the same fetch gate, so the capture flop's clock comes
39.0 ps after the launch flop's and the clock reconvergence credit of
31.2 ps takes back most of it.

.. code-block:: text

   0.2546 ^ u_fetch.a_x[127]_reg/CLK (SDFHx1_ASAP7_75t_L)
   0.2842 v u_fetch.a_x[127]_reg/QN (SDFHx1_ASAP7_75t_L)
   0.2843 v u_fetch.a_x[123]_reg/SI (SDFHx1_ASAP7_75t_L)
   0.2936 ^ u_fetch.a_x[123]_reg/CLK (SDFHx1_ASAP7_75t_L)
  -0.0312   clock reconvergence pessimism
   0.0087   slack (MET)

4 Runs 26, 27 and 29
====================

The next table compares the release run of 1.0 (run 26), run 27 and this
run, from their sign-off reports.

.. table:: Sign-off figures, runs 26, 27 and 29

   ================================  ============  ============  ============
   Figure                            Run 26        Run 27        Run 29
   ================================  ============  ============  ============
   Commit                            052ee08       5e86b89       6820042
   Verdict                           PASS          FAIL          PASS
                                                   (rebuilt)
   ``--release``                     FAIL          not run       PASS
                                     (faults)
   Setup SS, func and shift          +7.6, +38.5   +4.7, +37.6   +4.7, +37.6
   Hold SS, TT, FF                   +16.1,        +22.6,        +22.6,
                                     +15.3, +8.9   +16.2, +8.7   +16.2, +8.7
   Port skew, clk                    33.8 ps       36.1 ps       36.1 ps
   Balanced spread at SS             89.6 ps       63.4 ps       63.4 ps
   Clock slew at TT                  31.0 ps       28.4 ps       28.4 ps
   IR drop, VDD                      1.96%         2.00%         2.00%
   Power at TT, workload             51.6 mW       51.6 mW       51.6 mW
   Placed cells                      70,825        70,719        70,719
   Cell area                         10,444.5 um2  10,433.7 um2  10,433.7 um2
   ================================  ============  ============  ============

Run 29's sign-off figures equal run 27's, since its layout does. Run 26
differs in the clock stage's pad pass only.

5 Release bars
==============

``signoff run signoff/ted.toml --release`` on run 29's build, with its own
output folder, ended ``SIGNOFF PASS`` with 31 checks passed and
``frozen``, ``antenna`` and ``levels`` not applicable, after 46 minutes at
4 cores. All six ``[[fault]]`` entries passed on their clean copies and
failed as they must with their faults planted. The target check's entry
wrote its damaged skew group report over the copy's own and its fault into
the copy's final database, and the target check then failed:

.. code-block:: text

   plant_fault: build/ted/skew_groups_fault.rpt written over build/ted/skew_groups.rpt
   plant_fault: tests/cases/targets_fault.tcl written into build/ted/final.odb
   check_targets: FAIL flops behind clock gates (%) is 85.1, limit >= 90.0
   check_targets: 3 passed, 9 failed, run time 51 s

The ``record`` check found every figure of the run in ``runs/signoff.csv``
within its tolerance (29 of 29).
