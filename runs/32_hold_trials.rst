===================================
Run 32: hold buffer trials
===================================

1 Trials
========

Run 32 is a set of trials of the clock stage and global routing on the
flow of release 1.1 (commit 54c3c69). Each starts from the scan-stitched
database of trial ABC of run 30, which equals run 31's byte for byte, and
is judged at the end of global routing against run 31's own stage
reports. None went further, since none justified a routed run, and none
is a run of record. Each ran at 6 threads beside run 31, from a working
tree of its own.

.. table:: Trials

   =====  ==================================================================
   Trial  Change against release 1.1
   =====  ==================================================================
   E      Flow's hold margins sized from run 31's sign-off slack: the core
          inputs' hold referred 5 ps after the reference register in place
          of 5 ps ahead of it, 6 ps in place of 12 ps extra at the SRAM
          clock pins up to routing, and none in place of 5 ps after it
   F      E, with the SRAM inputs' hold left out of the clock stage's repair
          (a hold false path in that stage only), so that global routing
          repairs it on its own parasitics
   G      E, with the eight capture gates moved up one buffer of the tree
          after the port-gate step, so that the capture registers' clock
          comes earlier
   =====  ==================================================================

2 Causes
========

Sign-off of run 31 found the hold at FF no lower than 16.0 ps on ``sp_*``
(median 25.0 ps) and 14.6 ps at the SRAM inputs (median 52.5 ps). Of the
capture registers, the least hold slack on either of the two SRAM
write-data inputs that each drives was 42.1 ps at the median, and 503 of
the 512 registers would keep at least 5 ps there with a clock 15 ps
earlier. Trials E and F test whether the clock stage's margins or its
estimated wires hold the buffers, trial G whether the capture registers'
clock does.

3 Results
=========

The next table gives the clock stage and global routing of each trial
against run 31 (``cts.rpt``, ``global_route.rpt``, flow's mode, estimated
parasitics). The hold buffers are counted as in run 30, section 2.2.

.. table:: Clock stage and global route, run 31 and trials E to G

   ==================================  ============  ============  ============  ============
   Figure                              Run 31        E             F             G
   ==================================  ============  ============  ============  ============
   Clock stage cells                   63,672        63,351        62,443        63,290
   Clock stage hold buffers            3,411         3,090         2,182         3,026
   Of them on ``sp_*``                 1,977         1,829         1,829         1,398
   Of them at the SRAM inputs          1,074         903           0             1,272
   Clock stage WNS, hold FF            +10.4, 4.5    +10.4, 4.9    +10.4, 4.7    +8.0, 4.3
   Port register lead, lag at SS       12.4, 17.1    12.4, 17.1    12.4, 17.1    41.5, 18.1
   Hold buffers after global route     3,545         3,202         3,164         3,365
   WNS, TNS after global route         -8.5, -8.7    -7.4, -9.4    -11.7, -20.1  -8.0, -8.0
   Hold at FF after global route       -3.4          -1.9          +1.2          0.0
   Cells after global route            64,139        63,777        63,759        63,953
   ==================================  ============  ============  ============  ============

Trial E saves 362 cells at global route. Ten picoseconds less margin on
``sp_*`` removed only 148 of its 1,977 buffers, since a hold buffer adds 15
to 28 ps at FF while the capture register's late clock, its hold time and
the uncertainty take about 58 ps (run 30, section 2.2), so most inputs
keep the same whole number of buffers.

Trial F moves the SRAM inputs' repair to global routing, which then added
962 hold buffers against the 903 that E's clock stage had added. The
SRAM inputs' hold is therefore real on global-route parasitics too, not an
error of the placement estimate. The large hold slack that sign-off finds
at these inputs comes from whole buffers, each longer than the miss that
it mends. F leaves 4.3 ps less setup at global route and was dropped.

Trial G moves the capture registers' clock about 22 ps ahead of the mean
(from 2 ps after it to 21 ps before it on average). It removes 431 buffers
from ``sp_*`` and adds 369 at the SRAM inputs, since the capture registers
launch the write data, and it brings the port registers' lead at SS to
41.5 ps against the 47.05 ps bound. It saves 186 cells against run 31 at
global route, 176 more than E, and was dropped for the port skew it uses.

None of these trials brings the count near 60,000. The hold buffers move
between the two ends of the capture registers but do not go away, so the
next release takes none of these changes.

4 Floorplan trial
=================

Trial H places both X-polarization SRAMs on the west side and both
Y-polarization SRAMs on the east side (``u_mem_bx`` and ``u_mem_ay``
swapped), so that each capture data bit reaches one side only. It was
placed from run 31's synthesized netlist and judged at placement against
run 31's ``place.rpt``. It changes the floorplan of specification 10.2,
so it is a trial only.

.. table:: Placement at SS, run 31 and trial H (``place.rpt``)

   ===================================  =============  =============
   Figure                               Run 31         H
   ===================================  =============  =============
   Placed cells                         56,721         56,493
   Repair buffers after placement       3,869          3,698
   WNS, TNS after setup repair          -17.8,         -11.9,
                                        -1,347.8 ps    -213.2 ps
   ===================================  =============  =============

Trial H saves 228 cells at placement and leaves less setup to the clock
stage. Its clock stage had not ended when this record was written.
