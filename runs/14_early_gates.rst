=====================================================
Run 14: early gates padded
=====================================================

1 Run
=====

Run 14 is ``make signoff RECORD=--record`` from a clean clone of commit
8265975 with an empty build folder, on 8 threads, beside run 13 for its
first half. It differs from run 13 in the clock stage alone: each leaf
gate of ``clk`` whose registers lead the register mean takes a BUFx12 at
its clock input for each 24 ps of lead, at most four (run 12). Like run
13 it built the layout and the views and then stopped at the cell
breakdown, which did not know the load-split cell ``split`` nor the new
``*_pad_N`` buffers (fixed in b989dda), so it is not a run of record.
Slack, clocks and electrical were run on its layout with
``signoff run signoff/ted.toml --only slack,clocks,electrical -j 3``.

The pad step gave 10 buffers to 7 gates, where trial 12b, from run 13's
scan database, gave 25 to 22 (``g_lane[1]``'s registers led the mean by
14.6 ps here and by 39.1 ps there). The scan databases of runs 13 and 14
differ, although their placed databases are equal byte for byte and the
scan stage's inputs are the same: the scan stage does not repeat. Its
cause was not looked for in this round.

2 Stages
========

.. table:: Flow figures, SS for setup, flow's mode and margins

   ===========================  ===========  ===========  ===========
   Step                         Run 13       Run 14       Finished
   ===========================  ===========  ===========  ===========
   Clock stage WNS, TNS         -11.4, -27   +9.3, 0      14:23
   Clock stage hold SS, FF      8.4, 4.8     12.9, 4.6
   Clock stage hold buffers     4,735        4,404
   Global-route repair WNS      -14.0        +3.3         14:33
   Global-route repair hold FF  5.0          0.4
   Detailed route WNS, TNS      -9.7, -34    -5.0, -12    15:05
   Detailed route hold SS, FF   3.8, -2.0    -12.5, -16.8
   ECO swaps (SLVT, LVT)        2, 2         14, 207
   ECO hold buffers             309          800          15:43
   Final WNS, TNS               -4.9, -8.8   +8.2, 0      15:44
   Final hold SS, FF            20.9, 8.6    18.4, 1.6
   Final cells (no taps, fill)  70,320       70,458
   Final cell area              10,449 um2   10,452 um2
   ===========================  ===========  ===========  ===========

Detailed routing ended with no marker in 27 minutes, and the ECO's
reroute with none in 30. The mean register insertion at SS was 471.7 ps
on the clock stage's estimate (run 11: 543 ps). After detailed routing,
hold at FF stood 14.8 ps worse than in run 13, and the ECO took 800 hold
buffers to mend it.

3 Cell breakdown
================

The breakdown of commit b989dda, run on run 14's databases after the run
(its scan report, which predates the row of scan control port buffers,
taken with that row as 0):

.. table:: Final cells of run 14 by origin

   ===============================================  ========
   Origin                                           Final
   ===============================================  ========
   Synthesis (51,602 synthesized, 888 removed)      50,714
   Placement: global placement's own buffers        10,126
   Placement: port buffers                          572
   Placement: repair_design (slew)                  137
   Placement: setup repair                          202
   Scan stitching: scan input buffers, repair       404
   Clock stage: tree, loads, latency, SRAM, pads,   2,306
   splits, useful skew
   Clock stage: setup repair                        445
   Clock stage: hold repair                         4,404
   Global route: slew, setup and hold repair        348
   ECO: hold repair                                 800
   Total                                            70,458
   ===============================================  ========

4 Sign-off checks on the layout
===============================

::

   FAIL  electrical   12 of 13 items passed, 335 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
   PASS  slack        36 of 36 items passed, 336 s
   FAIL  clocks       14 of 16 items passed, 1574 s
           fail port_skew/func/SS/clk: 0.056325 ns (at most 0.04705),
           capture_data[50]_reg/CLK at 0.5117, mean 0.4554; 28 of 560 port registers over
           fail port_skew/func/TT/clk: 0.047935 ns (at most 0.04705),
           capture_data[50]_reg/CLK at 0.3835, mean 0.3356; 4 of 560 port registers over
   figures: period_ns=0.941 setup_slack_ns=0.008206 hold_slack_ns=0.007164

Every setup and hold slack is positive in both modes at every corner:
setup +8.2 ps at SS and hold +7.2 ps at the worst corner. The clock slew
and the pin slew limits hold, as in run 13. The two misses are those of
run 13 without the setup miss: ``scan_en`` without a port buffer, and the
port skew of the first capture gate's registers, 56.3 ps at SS against
47.05 ps.

5 Fixes after the run
=====================

Both misses have a fix in the code of run 18 (commit d777cb8), each tried
on its stage alone, not through a layout:

* ``scan_en`` and ``scan_mode`` take a buffer at their pins at scan
  stitching (c2481f4). On run 13's placed database, ``scan_en``'s port
  net then drives only its buffer.
* The first capture gate hangs with three other capture gates on one
  chain of nine delay buffers, so the branch balance, which trims a
  chain to the mean of all registers below it, cannot move it alone: its
  registers came 48.5 ps after the register mean on the clock stage's
  estimate of run 14, the other three within 12 ps. Balancing again after
  the leaf moves (e989f28) removed one buffer elsewhere and left this gate
  as it was. A late gate of port registers now moves up the tree past the
  buffer that drives it while its registers lag the mean by more than
  half that buffer's step (d777cb8). On run 14's scan database, stopped
  after the tree, the gate moved up twice and its registers came to
  469.7 ps against a mean of 474.2 ps at SS.
