=================================
Amblygonite-TED release notes 1.1
=================================

1 Release
=========

Release 1.1 of ``ted`` is commit 54c3c69. The block is a flat ASAP7 hard
macro of 141.156 x 197.64 um with four ``fakeram7_64x256`` SRAMs, clocked
at 941 ps on ``clk`` and 10 ns on ``pclk``, with ``LANES`` = 4, full scan
and clock gating. Its RTL, testbench, port list, outline, floorplan and
sign-off constraints are those of release 1.0.1. Its layout has 64,549
placed cells, 6,170 fewer than release 1.0.1's.

Every figure of these notes comes from run 31, the release run. Run 31 is
``make signoff RECORD=--record`` from a clean clone of commit 54c3c69 with
an empty build folder, on 8 threads, followed by ``signoff run
signoff/ted.toml --release`` in the same build folder with its own output
folder. Its run record gives the stage figures, the worst paths and the
comparison with release 1.0.1.

2 Verdicts
==========

The next table gives the verdicts of the release run.

.. table:: Verdicts, run 31

   ==========================================  ======================================================
   Run                                         Verdict
   ==========================================  ======================================================
   ``make signoff RECORD=--record``            13 passed, 0 failed
   ``signoff run signoff/ted.toml``            SIGNOFF PASS, 30 checks passed, 4 with nothing to judge
   ``signoff run signoff/ted.toml --release``  SIGNOFF PASS, 31 checks passed, 3 with nothing to judge
   ==========================================  ======================================================

The release bars run every ``[[fault]]`` entry, the slow ones too, and
check the run's figures against ``runs/signoff.csv``. All six fault
entries passed (``faults`` 6 of 6), and ``record`` passed its 29 items.
The release run took 22 minutes at 8 jobs. Release 1.1 therefore meets
the release bars, and the block is signed off by the ``SIGNOFF PASS`` of
both runs.

3 Figures
=========

The next table gives the main figures of run 31.

.. table:: Figures, run 31

   ==============================  ===========================================  ==================
   Figure                          Value                                        Source
   ==============================  ===========================================  ==================
   Setup, SS, ``func``             +10.4 ps at 941 ps                           Sign-off ``slack``
   Setup, SS, ``shift``            +18.4 ps                                     Sign-off ``slack``
   Hold, SS, TT, FF                +21.4, +16.0, +8.2 ps in both modes          Sign-off ``slack``
   Port skew, ``clk``, SS          25.5 ps against 47.05 ps                     Sign-off ``clocks``
   Clock slew, TT                  31.0 ps against 60 ps                        Sign-off ``clocks``
   Static IR drop, VDD, VSS        1.91% (13.4 mV), 1.36% (9.5 mV)              Sign-off ``ir``
   Power at TT, full load          50.9 mW, 23.7 mW of it in the SRAMs          Sign-off ``power``
   Idle and tracking / full load   2.5% and 6.6% of standard-cell power         Power check
   Flops behind clock gates        99.3%                                        Target check
   Clock tree at SS                Mean 435.4 ps, balanced spread 53.4 ps       Target check
   Placed cells, cell area         64,549, 10,193.2 um2 (51,602 synthesized)    Sign-off
   SLVT cells                      23.8%                                        Target check
   ==============================  ===========================================  ==================

4 Changes since release 1.0.1
=============================

The next table lists the commits between release 1.0.1 (commit 6820042)
and this release that change what is built or checked.

.. table:: Changes since release 1.0.1

   =======  ===================================================================
   Commit   Change
   =======  ===================================================================
   460f677  Global placement keeps its timing-driven repair virtual, so the
            repair after placement buffers only what the placed design needs
            (10,127 placer buffers in release 1.0.1, 3,859 repair buffers
            now). The flow's hold margins are sized from release 1.0.1's
            routed layout: 12 ps in place of 20 ps extra at the SRAM clock
            pins up to routing and 5 ps in place of 15 ps after it, and the
            core inputs' hold referred to the register nearest the FF mean,
            5 ps ahead of it, in place of 25 ps ahead of the two-corner
            reference. Clock-stage hold buffers fall from 5,348 to 3,411.
   7720e7b  The placement report counts the repair buffers that remain after
            the setup repair, so that the cell breakdown matches the
            database when that repair removes some.
   54c3c69  The committed views are those of this layout.
   =======  ===================================================================

5 Hand-off files
================

``make views`` builds the hand-off files from the final database into
``build/ted/views/``. The Liberty models, the LEF and the SDCs are also
committed in ``views/``, and the sign-off run's ``rebuilt`` check found
them equal to those that run 31 built. The GDS, the netlists and the SPEF
are built, not committed. The next table gives the size and SHA-256 of
every file of run 31, from ``make release-manifest``.

.. table:: Hand-off files, run 31

   =========================  ===========  ================================================================
   File                       Bytes        SHA-256
   =========================  ===========  ================================================================
   ``ted.gds``                117,879,110  dd073cffb679aa9f7fa7f8c28afc914e9ed0c3a0be2d984bd7bc2a1abf097f5f
   ``ted.v``                  7,865,031    d02ff49f88401d902220b7d8b5f7e38b8950896fa2778e8ddef55eb4bed89452
   ``ted_pg.v``               32,936,368   3ff5db69e0102af893bd7eede15bc105972434341600fd85b01e0909d9948bd6
   ``ted.spef``               127,298,254  e2eaca90b6bb0e650de5b2adafc6479d7bbc012ee146789c8452ff2f0e63e392
   ``ted.lef``                107,964      7ba207a7197a82d165cf2630f2b55f77b40769cd4502cc5940ae7fbcc85a9506
   ``ted_func.sdc``           306,228      9d9e22a7f3d0ebdef564f8d411722b28d4791b9a141f4ca581acaef45e033c03
   ``ted_shift.sdc``          306,216      6b04beea7aab1229b22555b61e8b4868c20b72bff62e8e671d1368025104b5a3
   ``ted_func_slow.lib``      911,877      36c55a73d0c3df6100770e7964afa2b5015ad94b167f3a8f25269e9f46c8dbaf
   ``ted_func_typical.lib``   910,427      506bd3a512c01473b1da914a141520da2abbd80963f53b95a4eafc45e3ecfdd8
   ``ted_func_fast.lib``      909,730      b5e6ff303189c88f3fd9034b63863665951aa796c780ff933c5693c9d9639ad9
   ``ted_shift_slow.lib``     947,551      ad5def1279c888e0b9b574adb24f1b0aeaabefefc500e668d5bc801f4b32cdd8
   ``ted_shift_typical.lib``  946,030      489d47e1d74e75c5747bc7ef6a67c0254e1139fa8fb53916743882295fa6dd0b
   ``ted_shift_fast.lib``     945,292      b34847e156998b73112be5b330c81a927c0e8045de936ed15017e8555c5ea557
   =========================  ===========  ================================================================

The GDS and the SPEF carry the time at which they were written, so a
rebuild gives other sums for these two files. The LEF equals release
1.0.1's, since the outline and pins did not change.

6 Open items
============

Release 1.1 meets every sign-off limit and every target of the target
check but one target of the area recovery: the placed count of 64,549 is
4,549 over the 60,000 that release 1.1 aimed at, and 29% over the first
estimate of about 50,000 (Amblygonite-TED specification, section 12.2).
Section 12.2 of the specification gives what holds the count there and
the trials that did not lower it further. The integration notes
(Amblygonite-TED integration notes, section 7) list the misses and
weaknesses that matter at the boundary, and the README lists those of the
project.
