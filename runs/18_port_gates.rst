=====================================================
Run 18: port gates moved up, scan controls buffered
=====================================================

1 Run
=====

Run 18 is ``make signoff RECORD=--record`` from a clean clone of commit
d777cb8 with an empty build folder, on 8 threads, started at 15:22 on
2026-12-21. Against run 14 it adds the buffers at ``scan_en`` and
``scan_mode``, a second branch balance after the leaf moves, and the
move of a late gate of port registers up the tree. Runs 15, 16 and 17
(commits b989dda, c2481f4 and e989f28) were stopped in their first
stages when each of these fixes came, and gave no figure.

This record gives the run as it stood when this round ended, with
detailed routing under way. It is not a run of record until it ends.

2 Clock stage and global route
==============================

.. table:: Clock stage at SS, estimated parasitics (``cts.rpt``, and the target check on ``4_2_cts.odb``)

   ======================================  ===============  ===============
   Figure                                  Run 14           Run 18
   ======================================  ===============  ===============
   WNS, TNS at the end of the stage        +9.3, 0          +9.3, 0
   Hold SS, FF                             12.9, 4.6 ps     9.7, 4.1 ps
   Hold buffers                            4,404            4,458
   Buffers ahead of early gates            10               25
   Port gate moves                                          2
   Useful-skew moves up                    2                4
   Earliest, mean, latest register         435.4, 471.7,    420.4, 471.0,
                                           537.0 ps         537.2 ps
   Spread of the balanced group                             89.2 ps
   SRAM ``u_mem_ax`` after the mean                         41.9 ps
   Worst register clock slew               39.3 ps          38.5 ps
   ======================================  ===============  ===============

On the clock stage's estimate the registers of all eight capture gates
came within 9.9 ps of the register mean at SS (the first capture gate's
64 registers at 466.2 ps against 471.0 ps), against 48 ps late for the
first gate in run 14.

.. table:: Global route and its repair, SS for setup, flow's mode (``global_route.rpt``)

   ======================  ===================  ===================
   Step                    Run 14               Run 18
   ======================  ===================  ===================
   Global route            -23.0 ps, -1,562 ps  -96.1 ps, -8,616 ps
   Repair, WNS and TNS     +3.3 ps, 0           -0.9 ps, -0.9 ps
   Repair, hold SS and FF  16.6, 0.4 ps         15.9, 5.0 ps
   Cells after repair      69,658               69,477
   ======================  ===================  ===================

Global routing had no overflow. The repair ended 4.2 ps short of run 14
in setup, with one endpoint under zero, and 4.6 ps better in hold at FF.
