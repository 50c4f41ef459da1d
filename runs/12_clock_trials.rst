=====================================================
Run 12: clock stage trials
=====================================================

1 Trials
========

Run 12 is a set of trials of the clock stage alone, from a scan database,
each judged after the clock stage and at global route. None was routed
and none is a run of record.

* Trial 12, first code, from run 11's scan database at 8 threads: the root
  gate moved onto the root buffer's output, branch chains above every gate
  held to the mean of all registers, leaf buffers centred on their
  registers before and after the hold repair's legalization.
* Trials 12a (the code of commit 3c21b85) and 12b (the same with early
  gates padded), from run 11's scan database, were lost unread when the
  machine was replaced during their clock stage.
* Trial 12b again, this time from run 13's scan database at 7 threads,
  beside run 13, whose clock stage is the code of commit 3c21b85 at 8
  threads. The code of trial 12b is commit 8265975.

2 Trial 12
==========

After the first setup repair, trial 12 stood at WNS -71.2 ps at SS, and
the useful-skew step did not move the fetch's lane gate. Its capture
slack at the gate's enable counted the reset port's bound, a maximum delay
with no clock at its end (26 ps of slack), which a move of the gate cannot
change. The step now counts only paths from registers at an enable
(commit 3c21b85).

Mean insertion at SS came to 469.8 ps (run 11: 543 ps), the clock port to
the root gate to 97 ps (149 ps), and the worst register clock slew after
the last legalization to 35.3 ps at SS, with 18 leaf buffers centred. The
widest leaf net, 63.8 um, came from the split of long leaf nets, which
then halved the list of registers rather than the box; the split now cuts
across the long side of the box (commit 3c21b85). The clock stage added 4,803 hold
buffers, and the SRAM ``u_mem_ax`` came 43 ps after the register mean at
SS on the clock stage's estimate.

3 Run 13's clock stage against trial 12b
========================================

The branch balance only removes buffers, so registers that the tree
builder clocks early stay early. Trial 12b gives each clock gate of
``clk`` with no gate or SRAM below it, whose registers lead the mean,
one BUFx12 at its clock input for each 24 ps of lead, at most four. It
padded 22 gates with 25 buffers (the four lane gates, the fetch's read
buffer gates, the ring's slot gates, the loop filter and others, each 24
to 43 ps ahead).

.. table:: Clock stage at SS, estimated parasitics (``cts.rpt``), and the target check on the clock stage database

   ======================================  ===============  ===============
   Figure                                  Run 13           Trial 12b
   ======================================  ===============  ===============
   WNS after the tree, before repair       -175.7 ps        -179.1 ps
   WNS, TNS at the end of the stage        -11.4, -27.2 ps  +9.8, 0 ps
   Hold SS, FF                             8.4, 4.8 ps      11.3, 4.1 ps
   Hold buffers                            4,735            4,331
   Cells (no taps)                         69,793           69,297
   Useful-skew moves                       2 up, 5 buffers  2 up, 3 buffers
   Earliest, mean, latest register         427.0, 467.1,    435.7, 472.0,
                                           537.3 ps         537.3 ps
   Spread of the balanced group            101.3 ps         92.6 ps
   SRAM ``u_mem_ax`` after the mean        45.7 ps          40.9 ps
   Worst register clock slew               39.3 ps          39.3 ps
   Widest leaf net                         61.9 um          61.9 um
   ======================================  ===============  ===============

The stage's segments at SS (the target check's table on the trial's
database) put 97.4 ps between the clock port and the root gate (run 11:
149 ps), 243.8 ps from the root gate to the unit gates in run 13 and
253.1 ps in trial 12b, where the padding sits, and 126 ps from the unit
gates to their registers, with a worst path of 224.5 ps there, which is
where the balanced group still spreads.

.. table:: Global route and its repair, SS for setup, flow's margins (``global_route.rpt``)

   ======================  ===================  ===================
   Step                    Run 13               Trial 12b
   ======================  ===================  ===================
   Global route            -35.3 ps, -3,055 ps  -22.9 ps, -1,649 ps
   Repair, WNS and TNS     -14.0 ps, -63.6 ps   +3.3 ps, 0
   Repair, hold SS and FF  15.5, 5.0 ps         19.7, 1.2 ps
   Cells after repair      70,011               69,634
   ======================  ===================  ===================

The widest leaf net of both, 61.9 um, is the copy made by the split of a
free-clock leaf net of ten registers over 45.8 by 23.2 um: the cut at the
median x gave the copy ``u_core_reset_sync.stretch[3]_reg`` at x = 68.8 um
with four registers near x = 106 um, 37 um away. A cut at the widest gap
between registers would have kept it with the other five reset
synchronizer stages. Its registers see at most 39.3 ps of clock slew at
SS, within the limit, so this is left as a weakness of the split.

Trial 12b meets setup at global route with 400 fewer hold buffers, so the
pad step is committed (8265975) and run 14 starts from it. Run 13, which
had started from commit 6fca5b3 before the trial ended, goes on as the
run of record of that commit. Neither change brings the balanced group
under its 80 ps budget on the clock stage's estimate.
