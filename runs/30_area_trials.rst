===================================
Run 30: area recovery trials
===================================

1 Trials
========

Run 30 is a set of trials of the placement and clock stages. Trials A,
A2, BC and D were each built from run 27's database of the stage before
theirs and judged at the end of their stage against run 27's own figures
(``place.rpt``, ``cts.rpt``, estimated parasitics at SS and FF). Run 27's
layout is that of release 1.0.1, since run 29 equals it byte for byte.
Trial ABC takes A and BC together through the whole flow from an empty
build folder. None is a run of record. The stage trials ran at 4 threads
beside run 29, except trial D at 8, and a placement of run 27's inputs at 4
threads gave run 27's placement database byte for byte. Trial ABC ran at 8
threads from a working tree whose flow files differ from those of the
commit that adds this record in comments only.

.. table:: Trials

   =====  ==================================================================
   Trial  Change
   =====  ==================================================================
   A      Global placement keeps its timing-driven repair virtual
          (``-keep_resize_below_overflow 0``)
   A2     A, with the synthesized buffers removed ahead of placement
          (``remove_buffers``)
   BC     Flow's hold margins sized from run 27's layout: 12 ps in place of
          20 ps extra at the SRAM clock pins before routing, 5 ps in place of
          15 ps after, and the core inputs' hold referred to the register
          nearest the FF mean, 5 ps ahead of it, in place of 25 ps ahead of
          the two-corner reference
   D      Tree built without dummy loads (``-dont_use_dummy_load``)
   ABC    A and BC together, built from an empty build folder through the
          whole flow at 8 threads
   =====  ==================================================================

2 Causes
========

2.1 Placement buffers
---------------------

In run 27 global placement added 10,141 buffers and removed 867
synthesized ones. Its first timing step found 1,072 nets over the slew
limit, 105 over the capacitance limit and 44 long wires and inserted 2,848
buffers, and its rebuffering for timing then added the rest. The repair
after placement found 54 nets over the slew limit.

2.2 Hold buffers
----------------

The clock stage's hold buffers were counted by the first driver ahead of
each chain and the first endpoint behind it, through other buffers and up
to four logic cells. The next table gives run 27's count beside those of
the trials.

.. table:: Clock stage hold buffers by source and endpoint

   ================================  ======  =====  =====  =====
   Source and endpoint               Run 27  A      BC     D
   ================================  ======  =====  =====  =====
   ``sp_*`` to capture registers     2,821   2,867  1,949  3,351
   Registers and gates to SRAMs      2,270   1,402  1,883  2,293
   Several endpoints                 201     291    197    195
   Scan inputs                       97      89     98     100
   Other register inputs             52      73     52     48
   **Total**                         5,441   4,722  4,179  5,987
   ================================  ======  =====  =====  =====

The totals exceed ``cts.rpt``'s hold buffer count by the setup repair's
buffers that lie in the same chains.

At the SRAM inputs the flow asked 20 ps of hold more than sign-off. On
run 27's layout every SRAM input's hold at FF in the ``func`` mode was
read on the clock stage's database (estimated wires), on the detailed-route
database with its SPEF, and on the final database with the final SPEF. The
worst input held 24.8 ps on the estimate and 24.6 ps once routed (sign-off:
24.6 ps at ``u_mem_by``'s ``addr_in[3]``), and the median rose from 47.5 ps
to 68.7 ps. Of the inputs that the clock stage left within 15 ps of its
target, none lost more than 9.4 ps between the estimate and the
detailed-route extraction, and the ECO then moved those within 50 ps of
hold by at most 2.1 ps. Trial BC keeps 12 ps before routing and 5 ps
after.

At the capture registers the flow gave ``sp_*`` and the core scan inputs
an arrival 25 ps ahead of its reference register for hold. Sign-off then
found the capture registers' hold at FF no lower than 37.0 ps (median
49.0 ps). On trial BC's clock stage database, a capture register's hold
path at FF (``capture_data[501]_reg``) shows the cause of what remains.
The reference register's early clock reaches it at 252.2 ps and the
capture register's late clock at 299.0 ps, so 46.8 ps of clock, of which
the 5% derate on both branches below the port's first buffer takes about
26 ps, fall on a path of one port buffer.

.. code-block:: text

   252.2   u_fetch.b_y[258]_reg/CLK (SDFHx1_ASAP7_75t_L)
    -5.0   247.2 v input external delay
    15.5   270.5 v hold27026/Y (BUFx2_ASAP7_75t_R)
    15.6   286.1 v input23912/Y (BUFx2_ASAP7_75t_L)
    28.4   314.5 v hold27027/Y (BUFx2_ASAP7_75t_R)
   299.0 ^ capture_data[501]_reg/CLK (SDFHx1_ASAP7_75t_L)
     8.0   307.0   clock uncertainty
     3.0   310.0   library hold time
    10.1   slack (MET)

The capture registers also launch the SRAM write data through one gate,
so an earlier clock at the capture registers moves hold from the 516
``sp_*`` inputs to the 1,024 write-data inputs that they drive. That
change was therefore not tried.

3 Results
=========

3.1 Placement
-------------

The next table compares the placement stage of trials A and A2 with run
27's.

.. table:: Placement at SS, estimated parasitics (``place.rpt``)

   =================================  =============  =============  =============
   Figure                             Run 27         A              A2
   =================================  =============  =============  =============
   Placed cells                       61,782         56,721         56,172
   Global placement added, removed    10,141, 867    0, 0           0, 876
   Port buffers                       572            609            609
   Repair after placement             137            3,894          3,975
   Setup repair added                 212            655            883
   WNS before, after setup repair     -113.0, +9.4   -338.5, -17.8  -324.4, -43.4
   TNS after setup repair             0              -1,347.8       -7,119.5
   SLVT share                         16.1%          22.5%          19.1%
   =================================  =============  =============  =============

Without the placer's buffers the repair after placement found 1,231 nets
over the slew limit and 228 over the capacitance limit, and put 3,894
buffers on them. The worst path of trial A runs from
``g_lane[0].u_lane.bx_q[1]_reg`` through three repair buffers (about
81 ps) into the lane multiply. Removing the synthesized buffers (A2)
saved 549 cells and cost 25.6 ps of WNS, so A2 was dropped.

3.2 Clock stage
---------------

Trial A's clock stage ran on its own placement, trials BC and D on run
27's. The next table compares them with run 27's clock stage.

.. table:: Clock stage at SS, estimated parasitics (``cts.rpt``)

   =================================  =============  =============  =============  =============
   Figure                             Run 27         A              BC             D
   =================================  =============  =============  =============  =============
   Cells at the end of the stage      70,133         64,890         68,771         69,860
   Clock tree cells                   2,309          2,354          2,309          1,427
   Setup repair cells                 485            905            385            548
   Hold buffers                       5,348          4,629          4,086          5,894
   WNS, TNS at the end                +9.6, 0        +10.4, 0       +9.6, 0        +0.5, 0
   Hold at SS, FF                     18.0, 3.5      14.8, 4.5      10.9, 4.5      15.5, 4.9
   Earliest, mean, latest register    448.2, 470.5,  429.1, 460.0,  448.2, 470.5,  443.6, 467.1,
                                      512.6          484.5          512.6          509.5
   Port register lead, lag            15.6, 24.4     12.4, 17.1     15.6, 24.4     13.7, 35.2
   =================================  =============  =============  =============  =============

Trial A recovers 5,243 cells at the clock stage and closes setup there.
Trial BC recovers 1,262 hold buffers on the same tree. Trial D saves 882
tree cells but needs 546 more hold buffers, leaves 9.1 ps less setup slack,
and lets the port registers lag the mean by 35.2 ps against the 47.05 ps
bound, so it was dropped.

3.3 Trial ABC
-------------

Trial ABC placed the design as trial A did, byte for byte in its
placement report, and its clock stage ended with 63,672 cells, 3,411 hold
buffers and WNS +10.4 ps at SS. Its hold buffers counted as in section 2.2
were 1,977 on ``sp_*``, 1,074 at the SRAM inputs, 291 at several
endpoints, 89 at scan inputs and 73 at other register inputs.

Global routing had no overflow. The next table compares its timing steps
with run 27's (``global_route.rpt``, flow's mode).

.. table:: Global route, flow's mode

   ========================  ==========================  ==========================
   Step                      Run 27                      Trial ABC
   ========================  ==========================  ==========================
   After global routing      WNS -27.2, TNS -2,173.1 ps  WNS -25.4, TNS -895.2 ps
   After repair              WNS +2.2, TNS 0 ps,         WNS -8.5, TNS -8.7 ps,
                             hold FF +5.0 ps             hold FF -3.4 ps
   Cells                     70,368                      64,139
   ========================  ==========================  ==========================

The setup repair left two endpoints in ``u_det``'s multiply
(``u_det.bc_low[26]_reg`` at -8.5 ps and ``u_det.ad_low[26]_reg`` at
-0.2 ps), after the hold repair's 134 buffers had taken 2 ps from the
first. The worst of them runs 27 cells from ``u_det.c[1]_reg`` through
three buffers of the repair after placement into the multiply, and the
capture register's clock arrives 75.3 ps ahead of the launch register's
(442.7 ps against 518.0 ps at SS on global-route parasitics), so the miss
comes from the tree more than from the logic. The ECO repairs hold only, so a routed layout of this
flow keeps such a miss unless the routed parasitics recover it.

Detailed routing ended with no violation. The next table compares the ECO
and the final database with run 27's (``eco.rpt``, ``final.rpt``, flow's
mode, extracted parasitics).

.. table:: ECO and final database, flow's mode

   ==============================  ===========  ===========
   Figure                          Run 27       Trial ABC
   ==============================  ===========  ===========
   WNS at SS before the ECO        +6.4 ps      +5.5 ps
   Hold at FF before the ECO       -2.4 ps      -9.4 ps
   ECO hold buffers, LVT swaps     351, 11      410, 5
   Final WNS, TNS at SS            +4.7, 0      +10.4, 0
   Final hold at SS, FF            22.6, 6.8    21.4, 6.9
   Cells                           70,719       64,549
   Cell area                       10,433.7     10,193.2
                                   um2          um2
   ==============================  ===========  ===========

On extracted parasitics the two ``u_det`` endpoints met setup, so the
routed layout recovered what global routing had left. The final count of
64,549 cells is 6,170 under run 27's and 4,549 over the 60,000 that
release 1.1 aims at.

The next table gives trial ABC's cells by origin against run 27's, from
``make breakdown`` on each final database. Trial ABC's breakdown ran on
the placement report of a second placement of the same inputs with the
report of commit 7720e7b, whose database was equal byte for byte, since
the first report counted 25 repair buffers that the setup repair had
removed.

.. table:: Cells by origin, final database

   ==============================================  ==========  ===========
   Origin                                          Run 27      Trial ABC
   ==============================================  ==========  ===========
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
   ==============================================  ==========  ===========

The sign-off command on trial ABC's build (its own output folder) passed
every check but ``rebuilt`` and ``record``, which compare with the views
and figures committed from run 29 and so must differ. ``make signoff``
had stopped at the cell breakdown, so the project's other checks did not
run, except the target check, run by hand, which passed all ten targets.
The next table compares the sign-off figures with run 29's.

.. table:: Sign-off figures, run 29 and trial ABC

   ==================================  ==============  ==============
   Figure                              Run 29          Trial ABC
   ==================================  ==============  ==============
   Setup SS, func and shift            +4.7, +37.6 ps  +10.4, +18.4 ps
   Hold SS, TT, FF                     +22.6, +16.2,   +21.4, +16.0,
                                       +8.7 ps         +8.2 ps
   Hold at FF, ``sp_*`` inputs         37.0 ps         16.0 ps
   Hold at FF, SRAM inputs             24.6 ps         14.6 ps
   Port skew, clk                      36.1 ps         25.5 ps
   Mean insertion, balanced spread SS  454.7, 63.4 ps  435.4, 53.4 ps
   Clock slew at TT                    28.4 ps         31.0 ps
   IR drop, VDD                        2.00%           1.91%
   Power at TT, workload               51.6 mW         50.9 mW
   SLVT cells                          20.2%           23.8%
   Placed cells, cell area             70,719,         64,549,
                                       10,433.7 um2    10,193.2 um2
   ==================================  ==============  ==============

Trial ABC meets setup and hold at every corner in both modes with less
hold margin left on the inputs that BC targeted, and it misses the 60,000
cells of release 1.1 by 4,549. The largest groups left are the synthesized
cells (51,577), the repair after placement (3,859, on 1,231 nets over the
slew or capacitance limit) and the clock stage's hold buffers (3,411), of
which 1,977 are on ``sp_*``, where sign-off still finds 16.0 ps of hold at
FF.
