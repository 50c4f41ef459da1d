=====================================================
Run 13: centred leaf buffers, root gate moved up
=====================================================

1 Run
=====

Run 13 is ``make signoff RECORD=--record`` from a clean clone of commit
6fca5b3 with an empty build folder, on 8 threads. It built the layout to
the final database and the hand-off views, and then stopped at the cell
breakdown, a prerequisite of the sign-off steps: the setup repair of the
clock stage had named one load-split buffer ``split`` without a number,
which the breakdown did not know (fixed in b989dda). Neither the
sign-off command nor the project's checks ran in it, so it is not a run
of record. Slack, clocks and electrical were then run by
``signoff run signoff/ted.toml --only slack,clocks,electrical -j 2`` on
its layout.

Its clock stage differs from run 11 in the moves of sections 8.5 and 8.6
of the specification: the root gate hangs on the root buffer's output,
chains above every gate are trimmed to the mean of all registers, leaf
buffers stand at the centre of their registers after the last
legalization, and useful skew counts only register paths at an enable.

2 Clock stage
=============

.. table:: Clock stage at SS, estimated parasitics (``cts.rpt``)

   ======================================  ===============  ===============
   Figure                                  Run 11           Run 13
   ======================================  ===============  ===============
   WNS, TNS at the end of the stage        +9.4 ps, 0       -11.4, -27.2 ps
   Hold SS, FF                             7.5, 4.2 ps      8.4, 4.8 ps
   Hold buffers                            4,994            4,735
   Earliest, mean, latest register         467, 543,        427.0, 467.1,
                                           610 ps           537.3 ps
   Leaf buffers centred                                     28
   Worst register clock slew, SS                            39.3 ps
   ======================================  ===============  ===============

The clock port reaches the root gate in 97.4 ps at SS through one buffer
(run 11: 149 ps through three). The mean insertion fell by 76 ps. The
balanced group spreads over 101.3 ps on the clock stage's estimate, above
the 80 ps budget (target check on ``4_2_cts.odb``).

3 Routing and ECO
=================

.. table:: Timing in the flow's mode, SS for setup

   ===================  ==========  ==========  ==========  ==========
   Step                 WNS (ps)    TNS (ps)    Hold SS     Hold FF
   ===================  ==========  ==========  ==========  ==========
   Global route         -35.3       -3,055      2.3 ps      -0.4 ps
   Its repair           -14.0       -63.6       15.5 ps     5.0 ps
   Detailed route       -9.7        -34.0       3.8 ps      -2.0 ps
   ECO (estimate)       -5.4        -16.5       21.7 ps     10.0 ps
   Final, extracted     -4.9        -8.8        20.9 ps     8.6 ps
   ===================  ==========  ==========  ==========  ==========

Detailed routing ended with no marker in 26.5 minutes. The ECO swapped two
cells to SLVT for setup and two to LVT for hold, added 309 hold buffers
and routed again with no marker. The final database holds 70,320 cells
(no taps or fill) of 10,449.2 um2.

4 Sign-off checks on the layout
===============================

::

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.004883 ns (at least 0),
           g_lane[0].u_lane.bx_i[1]_reg/QN to g_lane[0].u_lane.yx_re[16]_reg/D;
           3 of 20314 endpoints miss, by 0.008786 ns in all
   FAIL  clocks       14 of 16 items passed
           fail port_skew/func/SS/clk: 0.058959 ns (at most 0.04705),
           capture_data[3]_reg/CLK at 0.5084, mean 0.4494; 31 of 560 port registers over
           fail port_skew/func/TT/clk: 0.049101 ns (at most 0.04705),
           capture_data[50]_reg/CLK at 0.3797, mean 0.3306; 6 of 560 port registers over

The clock slew limit that run 11 missed by 82.8 ps at TT now holds, with
the leaf buffers at the centre of their registers, and so does the slew
limit that run 11 missed on one pin after its ECO. Placement's port buffering skips
inputs under case analysis in the functional mode, so ``scan_en`` has
never had a port buffer: the repair of its fanout at scan stitching left
two flops on the port net in this run, and none in run 11. Scan stitching
now buffers ``scan_en`` and ``scan_mode`` at their pins (c2481f4). The
setup miss is the lane multiply, 4.9 ps at SS on three endpoints, from the
clock stage's -11.4 ps.

The port skew comes from the first capture gate, which hangs on the free
clock below a chain of nine delay buffers. On the clock stage's estimate
of run 14 (the same tree code with early gates padded), its 64 registers
came 48 ps after the register mean at SS and the other seven capture
gates' within 12 ps of it. The leaf buffers below that gate had been
moved to the centre of their registers, up to 77 um from the buffer above
them, after the branch balance had trimmed the chain. A second balance
after the leaf moves (e989f28) left this gate as it was, since its chain
also serves three capture gates near the mean. The gate of such port
registers now moves up the tree (d777cb8); the record of run 14, section
5, gives the trial of both.
