==================================
Run 36: release run of 2.0
==================================

1 Run
=====

Run 36 is ``make signoff RECORD=--record`` from a clean clone of commit
d6739fe with an empty build folder, on 8 threads, started at 09:32 on
2026-12-24 and ended at 12:36, followed by ``signoff run signoff/ted.toml
--release`` in the same build folder with its own output folder
(``build/signoff/release``), from 13:23 to 13:45. No commit was
pulled in during the run. The make built release 2.0 from RTL through
every stage, the hand-off views and the GDS, and then ran the project's
checks and the sign-off command.

2 Stages
========

Run 35 built the same stages from commit 5f801c2, whose inputs to every
stage equal those of d6739fe. Every stage database of run 36 equals run
35's byte for byte, as the next table gives by the first 12 digits of each
SHA-256. The SPEF files differ only in the date of their header.

.. table:: Stage databases, runs 35 and 36

   ========================  ===========================  ==============
   Database                  Stage                        SHA-256       
   ========================  ===========================  ==============
   ``synth.v``               Synthesis                    8de47a345b2a
   ``2_1_floorplan.odb``     Floorplan                    ce782b1bce82
   ``2_2_scan.odb``          Scan swap                    90755daeb77c
   ``2_3_pdn.odb``           Power grid                   62137d38cf01
   ``3_place.odb``           Placement                    087ecb76b18d
   ``4_1_scan.odb``          Scan stitching and spares    b346994387ff
   ``4_2_cts.odb``           Clock stage                  0d5b904f021b
   ``5_1_global_route.odb``  Global route                 44fb057f1030
   ``5_2_detail_route.odb``  Detailed route               6aeb50a5a363
   ``6_1_eco.odb``           Hold ECO                     17a949913df8
   ``final.odb``             Final                        ec8536bd10d9
   ========================  ===========================  ==============

The stage figures are therefore those that the run 35 record gives.

.. table:: Stage figures, release 1.1 and 1.2 (run 34) and run 36

   ====================================  ===========  ===========
   Figure                                Run 34       Run 36
   ====================================  ===========  ===========
   Synthesized cells                     51,602       51,484
   Placed cells after placement          56,721       56,518
   WNS after placement repair (ps)       -17.8        -27.7
   TNS after placement repair (ps)       -1,347.8     -3,763.2
   Cells after the clock stage           63,672       64,938
   Setup repair cells, clock stage       905          1,282
   Hold buffers, clock stage             3,411        3,745
   WNS after the clock stage (ps)        +10.4        +10.1
   Global route overflow                 0            0
   WNS after global route repair (ps)    -8.5         -8.0
   Router violations                     0            0
   ECO stage cells added                 410          421
   Final cells                           64,549       65,661
   Final WNS, SS (ps)                    +10.4        +9.1
   ====================================  ===========  ===========

Run 34's stages are those of release 1.1, which release 1.2's ECO then
changed by 27 cells and 2 hold buffers.

3 Sign-off
==========

``make signoff RECORD=--record`` ran the project's checks, each with its
fault case, the early checks and the sign-off command, and ended
``signoff: 16 passed, 0 failed``. The project's checks gave the next lines.

::

   scan-shift: 9 passed, 0 failed
   check_targets: 14 passed, 0 failed, run time 101 s
   check_spares: 11 passed, 0 failed, 54 groups, 756 cells
   POWER PASS (idle / workload: 2.6%, tracking / workload: 6.8%)
   check_views: 12408 passed, 0 failed, run time 287 s
   four-state: 1 passed, 0 failed
   check_floorplan: 45 passed, 0 failed, 9596 scan flops, 0 spare flops
   freeze mutants: 3 caught of 3, unmutated bench passes

The scan shift check passed chains of 1,182 flops, chain 3 of 1,183 and
chain 8 of 139, and left the 108 spare flops out. The spare check found
every standard-cell site within 18.8 um of a group (20 um allowed), and the
target check held each register mean within 7.6 ps of release 1.2's. The
sign-off command gave the next verdict.

::

   SIGNOFF PASS ted: 31 passed; not applicable: antenna, levels, record

``frozen`` passed 4 of 4 against release 1.2's footprint and ``rebuilt``
10 of 10 against the views and spare map committed from run 35. The
``--record`` run wrote 27 figures to ``runs/signoff.csv`` in the clone,
and the release 1.1 rows of the ``ted`` configuration changed as the next
table gives. The rows of the retired ECO configuration stay as run 34
wrote them.

.. table:: Recorded figures that changed

   ======================  ==============  ==============
   Figure                  Release 1.1     Run 36
   ======================  ==============  ==============
   ``cell_area_um2``       10,193.2        10,335
   ``excepted_endpoints``  1,708           1,716
   ``hold_slack_ns``       0.008244        0.007627
   ``power_mw``            50.9134         50.9456
   ``setup_slack_ns``      0.010352        0.009113
   ``synth_cells``         51,602          51,484
   ``timed_endpoints``     40,834          40,850
   ``wire_length_um``      520,291         523,746
   ======================  ==============  ==============

``signoff run signoff/ted.toml --release`` on the same build, with its own
output folder, ran at 8 jobs and gave the next verdict.

::

   SIGNOFF PASS ted: 32 passed; not applicable: antenna, levels

All seven ``[[fault]]`` entries (four-state reset, floorplan placement,
scan shift, power, targets, views and spares) passed on their clean copies
and failed as they must with their faults planted (``faults`` 7 of 7), and
``record`` found every figure within its tolerance of ``runs/signoff.csv``
(29 of 29). Release 2.0 therefore meets the release bars.

4 Release 1.2 against release 2.0
=================================

The next table gives the sign-off figures of release 1.2 (run 34) and
release 2.0 (run 36).

.. table:: Sign-off figures, runs 34 and 36

   ==============================  =====================  =====================
   Figure                          Release 1.2            Release 2.0
   ==============================  =====================  =====================
   Setup, func, SS / TT / FF (ps)  10.4 / 178.9 / 232.2   9.1 / 182.7 / 247.5
   Setup, shift, SS / TT / FF      12.4 / 224.8 / 337.5   38.5 / 249.2 / 364.7
   Hold, SS / TT / FF (ps)         21.4 / 16.0 / 8.1      13.6 / 14.9 / 7.6
   Port skew, SS (ps)              25.4                   24.2
   Clock slew, TT (ps)             31.0                   30.4
   Balanced spread, SS (ps)        53.3                   67.5
   Placed cells                    64,578                 65,661
   Cell area (um2)                 10,196.9               10,335.0
   Registers                       9,596                  9,596
   Total power, TT (mW)            50.91                  50.95
   Idle / tracking of full load    2.5% / 6.6%            2.6% / 6.8%
   IR drop, VDD / VSS              1.91% / 1.36%          1.90% / 1.33%
   SLVT share                      23.8%                  24.6%
   ==============================  =====================  =====================

The worst setup path at SS runs from ``g_lane[0].u_lane.xx_re[4]_reg`` to
``u_accum.g_entry[0].tree_sum[18]_reg``, +9.1 ps, in the lane products
that the placement left worst. The least hold slack at SS is on the
spectrum bus (``sp_data[61]`` into ``capture_data[61]_reg``, +13.6 ps),
where release 1.2 had +40.4 ps on ``sp_data[32]``. The least hold slack
at FF, +7.6 ps, is on a scan path from ``u_fetch.b_y[864]_reg`` to the SI
pin of ``u_fetch.b_y[822]_reg``.

The register means, which the chip balanced to, moved as the next table
gives. The clock stage's root trim expected every routed mean within
2.5 ps of release 1.2's and inserted no trim cell.

.. table:: Register means, release 1.2 and run 36 (ps)

   ============  ===========  ======  ======  ======
   Clock         Release 1.2  Run 36  Change  Window
   ============  ===========  ======  ======  ======
   ``clk``, SS   434.5        442.1   +7.6    10.0
   ``clk``, FF   254.8        258.0   +3.2    10.0
   ``pclk``, SS  150.6        155.6   +5.0    10.0
   ``pclk``, FF  88.3         90.8    +2.5    10.0
   ============  ===========  ======  ======  ======

5 Cells by origin
=================

The next table gives the final cells by origin from the cell breakdown of
run 36, against release 1.2, which adds the loop freeze ECO's 27 cells and
2 hold buffers to release 1.1.

.. table:: Final cells by origin

   ====================================  ===========  ===========
   Origin                                Release 1.2  Run 36
   ====================================  ===========  ===========
   Synthesis                             51,577       51,461
   Placement repair and port buffers     5,120        5,032
   Scan stitching                        290          313
   Clock tree                            2,354        2,329
   Clock stage setup repair              916          1,295
   Clock stage hold repair               3,411        3,745
   Global route repair                   471          309
   ECO stage hold repair                 410          421
   Loop freeze ECO                       29
   Functional cells                      64,578       64,905
   Spare cells                                        756
   Total                                 64,578       65,661
   ====================================  ===========  ===========

The functional cells are 327 more than release 1.2's. With the spares the
count is 161 over the 65,500 that the release aimed at.

6 Not done
==========

- The placed count of 65,661 is 161 over the 65,500 that the release aimed
  at. No change was tried after run 35, since any change would have needed
  another full layout before the release run.
- The root trim's offsets come from run 34 and missed the routed ``clk``
  mean at SS by 6.8 ps. The mean is 2.4 ps inside its 10 ps window.
- The hand-off SDC's ``clk`` reference register arrives 2.3 ps after the
  mean at SS and 4.5 ps after it at FF (release 1.2: within 2.1 ps). The
  cause was not looked into.
- The ECO configuration's rows in ``runs/signoff.csv`` were left as run 34
  wrote them. No configuration reads them any more.
