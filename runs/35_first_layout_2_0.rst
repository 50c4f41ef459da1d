======================================
Run 35: first layout of release 2.0
======================================

1 Run
=====

Run 35 is the first full-layer layout of release 2.0: release 1.2's RTL
with the loop freeze merged, the version bits from paired tie cells, release
1.2's footprint, spare cells and the clock root trim. It is ``make
signoff`` (without ``RECORD``) at commit 5f801c2 on 8 threads, in a work
tree of its own with the build folder of the session. Synthesis, floorplan,
power grid and placement had been made earlier in the same folder from
commit 3623dab, whose inputs to those stages equal 5f801c2's, so make kept
them. The scan stage and all later stages ran at 5f801c2 from 05:52 to
07:55 on 2026-12-24, and the checks and the sign-off command followed until
08:28.

A first build of the same placement without spare cells ran the clock stage
at commit 3623dab and was stopped in global routing. Its clock stage figures
are given below as "no spares".

2 Stages
========

The next table gives each stage against run 34, which built release 1.1
(the base of release 1.2) from RTL with the same scripts but for those of
release 2.0.

.. table:: Stage figures, run 34 and run 35

   ====================================  ===========  ===========  ===========
   Figure                                Run 34       No spares    Run 35
   ====================================  ===========  ===========  ===========
   Synthesized cells                     51,602       51,484       51,484
   Placed cells after placement          56,721       56,518       56,518
   WNS after placement repair (ps)       -17.8        -27.7        -27.7
   TNS after placement repair (ps)       -1,347.8     -3,763.2     -3,763.2
   Cells after the clock stage           63,672       64,159       64,938
   Setup repair cells, clock stage       905          979          1,282
   Hold buffers, clock stage             3,411        3,926        3,745
   WNS after the clock stage (ps)        +10.4        +9.6         +10.1
   Global route overflow                 0            0            0
   WNS after global route repair (ps)    -8.5                      -8.0
   Router violations                     0                         0
   ECO stage cells added                 410                       421
   Final cells                           64,549                    65,661
   Final WNS, SS (ps)                    +10.4                     +9.1
   ====================================  ===========  ===========  ===========

The placement of run 35 starts 10 ps worse than run 34's, on the same
endpoints (the lane products and the determinant's partial products). The
netlist differs by the merged loop freeze and the 16 version ties, and the
placer's result moves with it. The clock stage recovers the setup slack
with 377 more repair cells than run 34. The ECO stage now reports the
figures of a full timing update (5.5 ps after the swaps on run 34's
database, where run 31 reported -973.0 ps).

3 Spare cells and version ties
==============================

The scan stage placed 54 groups of 14 cells (756 cells, 108 flops) on the
staggered grid of specification section 16.1, and the spare map lists them
(committed as ``views/ted_spares.rpt``). The spare check passed 11 of 11
items on the final database, with the worst standard-cell site 18.8 um from
a group against 20.0 um, and its fault case failed with every named fault.

::

   PASS row coverage  worst site 18.8 um from a group, at 36.531 184.275, limit 20.0 um, 78984 samples in 724 rows
   check_spares: 11 passed, 0 failed, 54 groups, 756 cells

Each open version tie lies beside its partner near the APB read logic
(section 16.2), 0.16 um to 1.13 um apart (Manhattan, between cell origins)
on the final database.

4 Clock means
=============

The clock stage measured each clock's mean at its trim point and, with the
offsets of run 34, expected every routed mean within 2.5 ps of release
1.2's, so it inserted no trim cell. The routed means came out later than
that estimate, as the next table gives, and all four stay inside the 10 ps
window.

.. table:: Register means, release 1.2 and run 35 (ps)

   ============  ===========  ============  ===========  ======
   Clock         Release 1.2  Trim point    Run 35       Change
   ============  ===========  ============  ===========  ======
   ``clk``, SS   434.5        463.7         442.1        +7.6
   ``clk``, FF   254.8        267.7         258.0        +3.2
   ``pclk``, SS  150.6        156.3         155.6        +5.0
   ``pclk``, FF  88.3         90.5          90.8         +2.5
   ============  ===========  ============  ===========  ======

The estimate missed by 6.8 ps on ``clk`` at SS, because routing shortened
run 35's tree by 21.6 ps from the trim point, where it shortened run 34's by
28.4 ps. The trunk from the root gate to the unit gates is 10.3 ps longer
than release 1.2's (250.5 ps against 240.2 ps on average), and the latest
register arrives at 481.6 ps against 459.9 ps. The balanced spread is 67.5
ps against 53.3 ps, inside the 80 ps budget.

5 Checks and sign-off
=====================

``make signoff`` ended ``signoff: 14 passed, 2 failed``.

- ``targets-fault`` failed, because the fault case stopped on a spare cell
  (``ODB-0372``, a spare flop's clock pin on its ``dont_touch`` tie net):
  the case moved every seventh flop, spares included, and swapped every
  logic cell to SLVT. Commit 36f8426 leaves the spares out of both edits.
  Run by hand on run 35's final database, the case then failed all nine
  named targets and the check exited 1.
- ``command`` gave ``SIGNOFF FAIL`` on ``rebuilt`` and ``record`` only.
  ``rebuilt`` compared run 35's views with release 1.1's in ``views/``;
  the LEF was equal, and the Liberty models and SDCs were not. Commit
  47a0e18 commits run 35's views and spare map, and ``rebuilt`` then
  passed 10 of 10. ``record`` compared run 35's figures with release 1.1's
  rows in ``runs/signoff.csv`` and found ``excepted_endpoints`` at 1,716
  against 1,708. The release run renews those rows with ``--record``.

After commits 36f8426 and 47a0e18, ``signoff run signoff/ted.toml
--release`` on run 35's build (its own output folder, 08:35 to 09:09, at 6
jobs) gave the next verdict. Every ``[[fault]]`` entry, the spare and target
entries among them, passed on its clean copy and failed with its fault
planted, and ``record`` failed only on release 1.1's recorded figure.

::

   SIGNOFF FAIL ted (not signed off): 31 passed; failed: record; not applicable: antenna, levels

In the first sign-off run every other check passed, among them ``frozen`` (4
of 4 against release 1.2's footprint), ``equiv``, ``rtl``, ``structure``,
``slack``, ``clocks``, ``drc``, ``lvs``, ``ir``, ``gatesim`` and
``mutants``. The project's checks passed: scan shift 9 of 9 (chains of
1,182 and 1,183 flops and chain 8 of 139), targets 14 of 14, spares 11 of
11, power ratios, the view check (12,408 of 12,408), the four-state run, the
floorplan check (45 of 45) and the three freeze mutants, each with its fault
case.

.. table:: Sign-off figures, release 1.2 (run 34) and run 35

   ==============================  =====================  =====================
   Figure                          Release 1.2            Run 35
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

6 Cells by origin
=================

The next table gives the final cells by origin from the cell breakdown,
against release 1.1 in run 34 and release 1.2, which adds the loop freeze
ECO's 27 cells and 2 hold buffers to release 1.1.

.. table:: Final cells by origin

   ====================================  ===========  ===========  ===========
   Origin                                Release 1.1  Release 1.2  Run 35
   ====================================  ===========  ===========  ===========
   Synthesis                             51,577       51,577       51,461
   Placement repair and port buffers     5,120        5,120        5,032
   Scan stitching                        290          290          313
   Clock tree                            2,354        2,354        2,329
   Clock stage setup repair              916          916          1,295
   Clock stage hold repair               3,411        3,411        3,745
   Global route repair                   471          471          309
   ECO stage hold repair                 410          410          421
   Loop freeze ECO                                    29
   Functional cells                      64,549       64,578       64,905
   Spare cells                                                     756
   Total                                 64,549       64,578       65,661
   ====================================  ===========  ===========  ===========

The functional cells are 327 more than release 1.2's, most of them setup
and hold repair in the clock stage after the weaker placement. With the
spares the count is 161 over the 65,500 that the plan aimed at.

7 Not done
==========

- Run 35 is not the release run. The release run must be one clean ``make
  signoff RECORD=--record`` at one commit with the views of commit 47a0e18,
  then ``--release``.
- The power report and integration notes were not renewed from this run.
- The root trim's offsets come from run 34 and missed run 35's routed
  ``clk`` mean by 6.8 ps at SS. The mean is 2.4 ps inside its window.
- The placed count is 65,661 against about 65,000 to 65,500.
