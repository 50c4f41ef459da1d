==================================
Run 31: release run of 1.1
==================================

1 Run
=====

Run 31 is ``make signoff RECORD=--record`` from a clean clone of commit
54c3c69 with an empty build folder, on 8 threads, started at 09:29 on
2026-12-23 and ended at 12:01, followed by ``signoff run signoff/ted.toml
--release`` in the same build folder with its own output folder
(``build/signoff/release``). No commit was pulled in during the run.

Against release 1.0.1 (commit 6820042, run 29), commit 54c3c69 changes the
layout flow in two ways (commit 460f677), counts the placement's repair
buffers as they stand after the setup repair (commit 7720e7b), and commits
the hand-off views of trial ABC of run 30, whose flow files equal this
commit's apart from comments and the placement report:

- Global placement keeps its timing-driven repair virtual
  (``-keep_resize_below_overflow 0``), so that the repair after placement
  buffers only what the placed design needs.
- The flow's hold margins are sized from run 27's routed layout: 12 ps in
  place of 20 ps extra at the SRAM clock pins up to routing and 5 ps in
  place of 15 ps after it, and the core inputs' hold referred to the
  register nearest the FF mean, 5 ps ahead of it, once the tree is built.

The RTL, the testbench, the constraints of the sign-off modes and the
locked limits are those of release 1.0.1.

2 Stages
========

Every stage database of run 31 equals trial ABC's of run 30 byte for byte,
from placement to ``final.odb``, and the sign-off figures equal trial ABC's
but for the RTL simulation time. The next table gives the stage figures
from the stage reports of run 31's build (estimated parasitics up to
global route, extracted parasitics after detailed routing, flow's mode).

.. table:: Stage figures, run 31

   ===================  ====================================================  =========
   Stage                Figures                                               Cells
   ===================  ====================================================  =========
   Placement            WNS -338.5 ps before repair, -17.8 ps and TNS         56,721
                        -1,347.8 ps after it at SS, hold +8.6 ps
   Clock stage          WNS +10.4 ps, hold 14.8 ps at SS, 4.5 ps at FF,       63,672
                        3,411 hold buffers
   Global route         No overflow, repair to -8.5 ps and -8.7 ps TNS        64,139
                        at SS, hold -3.4 ps at FF
   Detailed route       No violation
   ECO                  410 hold buffers, 5 hold swaps to LVT, rerouted
                        with no violation
   Final                WNS +10.4 ps at SS, hold 21.4 ps at SS, 6.9 ps at     64,549
                        FF, 10,193.2 um2
   ===================  ====================================================  =========

Global routing left two endpoints of ``u_det``'s multiply short of setup
(-8.5 ps at ``u_det.bc_low[26]_reg``), whose capture clock comes 75 ps
ahead of the launch clock on global-route parasitics. The ECO repairs hold
only; on extracted parasitics both endpoints met setup, and sign-off found
+10.4 ps at SS. The ECO's report reads a WNS of -973.0 ps after its five
hold swaps, before its buffer repair and reroute, and +5.5 ps after them;
the swaps' setup guard left each swapped cell at least 20 ps of setup
slack, so that reading is the session's state between the two steps.
Its cause was not traced.

3 Sign-off
==========

``make signoff`` ended ``signoff: 13 passed, 0 failed``, and the sign-off
command ended ``SIGNOFF PASS`` with 30 checks passed and ``frozen``,
``antenna``, ``levels`` and ``record`` not applicable. The ``rebuilt``
check found the committed views equal to those that run 31 built (9 of 9).
The view check passed all 12,408 items and the target check all ten.
Every fault case of the project's checks failed as it must.

The next table gives the sign-off slack at every corner of both modes.

.. table:: Sign-off slack, run 31 (ps)

   ===========  =======  =======  =======
   Slack        SS       TT       FF
   ===========  =======  =======  =======
   Setup func   +10.4    +179.3   +232.9
   Setup shift  +18.4    +238.7   +362.3
   Hold func    +21.4    +16.0    +8.2
   Hold shift   +21.4    +16.0    +8.2
   ===========  =======  =======  =======

The worst setup path at SS runs from ``g_lane[0].u_lane.bx_i[1]_reg`` to
``g_lane[0].u_lane.xx_re[15]_reg`` with +10.4 ps in mode ``func``: the
lane multiply, launched behind the fetch's lane gate (the useful-skew
group). Two buffers of the repair after placement drive the operand's
fanout (59 ps from the register's output), where run 29's worst path had
four, three of them left by global placement. In mode ``shift`` the worst
setup path is the APB read, ``apb_paddr[9]`` to ``apb_prdata[2]``, with
+18.4 ps at SS.

.. code-block:: text

   0.4332 ^ g_lane[0].u_lane.bx_i[1]_reg/CLK (SDFHx1_ASAP7_75t_L)
   0.5047 v g_lane[0].u_lane.bx_i[1]_reg/QN (SDFHx1_ASAP7_75t_L)
   0.5309 v wire30935/Y (BUFx6f_ASAP7_75t_SL)
   0.5633 v load_slew30934/Y (BUFx12f_ASAP7_75t_SL)
   0.6035 v _76280_/Y (XNOR2x1_ASAP7_75t_SL)
   ...
   1.3096 ^ g_lane[0].u_lane.xx_re[15]_reg/D (SDFHx1_ASAP7_75t_L)

The worst hold path at FF runs from ``u_fetch.b_x[535]_reg`` to the scan
input of ``u_fetch.b_x[540]_reg`` with +8.2 ps in both modes, a direct
shift path between two flops of the fetch's read buffer.

4 Before and after
==================

The next table compares release 1.0.1 (run 29) with this run, from their
sign-off reports, target checks and power checks. Insertion and spread
are the balanced group's mean and spread at SS in the target check;
standard-cell power is the power check's full load at TT, SRAMs left out.

.. table:: Runs 29 and 31

   ==================================  ==============  ==============
   Figure                              Run 29          Run 31
   ==================================  ==============  ==============
   Commit                              6820042         54c3c69
   Verdict, ``--release``              PASS, PASS      PASS, PASS
   WNS, TNS at SS (func)               +4.7, 0 ps      +10.4, 0 ps
   Setup at SS (shift)                 +37.6 ps        +18.4 ps
   Hold at SS, FF                      +22.6, +8.7 ps  +21.4, +8.2 ps
   Hold at FF, ``sp_*`` inputs         37.0 ps         16.0 ps
   Hold at FF, SRAM inputs             24.6 ps         14.6 ps
   Mean insertion, balanced spread SS  454.7, 63.4 ps  435.4, 53.4 ps
   Port skew, clk                      36.1 ps         25.5 ps
   Clock slew at TT                    28.4 ps         31.0 ps
   IR drop, VDD                        2.00%           1.91%
   Standard-cell power, full load TT   37.313 mW       36.380 mW
   Power at TT, workload, with SRAMs   51.6 mW         50.9 mW
   Idle, tracking / full load          2.4%, 6.5%      2.5%, 6.6%
   SLVT cells                          20.2%           23.8%
   Placed cells, cell area             70,719,         64,549,
                                       10,433.7 um2    10,193.2 um2
   ==================================  ==============  ==============

The next table gives the cells of each final database by origin, from
``make breakdown``.

.. table:: Cells by origin, runs 29 and 31

   ==============================================  ==========  ==========
   Origin                                          Run 29      Run 31
   ==============================================  ==========  ==========
   Synthesized cells kept                          50,714      51,577
   Global placement buffers                        10,127      0
   Port buffers                                    572         609
   Repair after placement                          137         3,859
   Setup repair after placement                    212         652
   Scan stitching                                  218         290
   Clock tree (tree, dummy loads, latency, SRAM,   2,309       2,354
   pads, split copies)
   Clock stage setup repair                        489         916
   Clock stage hold repair                         5,348       3,411
   Global route repair (slew, setup, hold)         242         471
   ECO hold repair                                 351         410
   **Total**                                       **70,719**  **64,549**
   ==============================================  ==========  ==========

Run 31 has 6,170 cells fewer than run 29 and 4,549 more than the 60,000
that release 1.1 aimed at. Without the placer's buffers, the repair after
placement put 3,859 buffers on 1,231 nets over the slew or capacitance
limit: 826 on the capture data to the SRAMs, each bit of which reaches
two SRAMs, and 1,406 on the fetch's rotate and pick selects, flops with
64 loads each. The synthesized buffers that run 29's placer removed stay
(51,577 synthesized cells kept against 50,714), and the clock stage's hold
repair keeps 1,977 buffers on ``sp_*`` and 1,074 at the SRAM inputs
(counted as in run 30, section 2.2).

5 Release bars
==============

``signoff run signoff/ted.toml --release`` on run 31's build, with its own
output folder, ran from 12:24 to 12:46 at 8 jobs and ended ``SIGNOFF
PASS`` with 31 checks passed and ``frozen``, ``antenna`` and ``levels``
not applicable. All six ``[[fault]]`` entries passed on their clean copies
and failed as they must with their faults planted (``faults`` 6 of 6). The
``record`` check found every figure of the run within its tolerance of
``runs/signoff.csv`` as run 31's ``--record`` had written it in the clone
(29 of 29), which this record's commit brings to ``main``.
