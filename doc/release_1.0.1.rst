===================================
Amblygonite-TED release notes 1.0.1
===================================

1 Release
=========

Release 1.0.1 of ``ted`` is commit 6820042. The block is a flat ASAP7 hard
macro of 141.156 x 197.64 um with four ``fakeram7_64x256`` SRAMs, clocked
at 941 ps on ``clk`` and 10 ns on ``pclk``, with ``LANES`` = 4, full scan
and clock gating. Its RTL, testbench and port list are those of release
1.0.

Every figure of these notes comes from run 29, the release run. Run 29 is
``make signoff RECORD=--record`` from a clean clone of commit 6820042 with
an empty build folder, on 8 threads, followed by ``signoff run
signoff/ted.toml --release`` in the same build folder with its own output
folder. Its run record gives the stage figures and the worst paths.

2 Verdicts
==========

The next table gives the verdicts of the release run.

.. table:: Verdicts, run 29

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
The target check's entry, which could not plant its fault in release 1.0,
planted it on its copy of the build and made the target check fail with 3
items passed and 9 failed, among them ``FAIL flops behind clock gates (%)
is 85.1, limit >= 90.0``. The release run took 46 minutes at 4 cores.
Release 1.0.1 therefore meets the release bars, and the block is signed
off by the ``SIGNOFF PASS`` of both runs.

3 Figures
=========

The next table gives the main figures of run 29.

.. table:: Figures, run 29

   ==============================  ===========================================  ==================
   Figure                          Value                                        Source
   ==============================  ===========================================  ==================
   Setup, SS, ``func``             +4.7 ps at 941 ps                            Sign-off ``slack``
   Setup, SS, ``shift``            +37.6 ps                                     Sign-off ``slack``
   Hold, SS, TT, FF                +22.6, +16.2, +8.7 ps in both modes          Sign-off ``slack``
   Port skew, ``clk``, SS          36.1 ps against 47.05 ps                     Sign-off ``clocks``
   Clock slew, TT                  28.4 ps against 60 ps                        Sign-off ``clocks``
   Static IR drop, VDD, VSS        2.00% (14.0 mV), 1.23% (8.6 mV)              Sign-off ``ir``
   Power at TT, full load          51.6 mW, 23.7 mW of it in the SRAMs          Sign-off ``power``
   Idle and tracking / full load   2.4% and 6.5% of standard-cell power         Power check
   Flops behind clock gates        99.3%                                        Target check
   Clock tree at SS                Mean 454.7 ps, balanced spread 63.4 ps       Target check
   Placed cells, cell area         70,719, 10,433.7 um2 (51,602 synthesized)    Sign-off
   SLVT cells                      20.2%                                        Target check
   ==============================  ===========================================  ==================

4 Changes since release 1.0
===========================

The next table lists the commits between release 1.0 (commit 052ee08) and
this release that change what is built or checked.

.. table:: Changes since release 1.0

   =======  ===================================================================
   Commit   Change
   =======  ===================================================================
   5e86b89  The clock stage's early-gate pad judges a gate by every register
            below it, those of the gates below it included, and takes the
            gates from the root down. ``u_atan``'s gate, which drives a gate
            that synthesis inferred, is padded, and the balanced spread of the
            clock tree falls from 89.6 ps to 63.4 ps at SS.
   6a3c894  The Liberty models fold each output's port wire capacitance into
            the output's tables and clear its pin capacitance, which a top
            leaves out of the load. The committed views were rebuilt, and
            the worst output delay in a model is 0.87 ps early against flat
            timing (4.15 ps before).
   6820042  The target check's fault entry gives its case the build folder
            and the skew group report that the case reads, so the fault is
            planted under the sign-off command.
   =======  ===================================================================

The layout changed only at the clock stage, and the final database of run
29 equals run 27's (commit 5e86b89) byte for byte.

5 Hand-off files
================

``make views`` builds the hand-off files from the final database into
``build/ted/views/``. The Liberty models, the LEF and the SDCs are also
committed in ``views/``, and the sign-off run's ``rebuilt`` check found
them equal to those that run 29 built. The GDS, the netlists and the SPEF
are built, not committed. The next table gives the size and SHA-256 of
every file of run 29, from ``make release-manifest``.

.. table:: Hand-off files, run 29

   =========================  ===========  ================================================================
   File                       Bytes        SHA-256
   =========================  ===========  ================================================================
   ``ted.gds``                117,512,046  019e9ca70ba2333c90434a8404c215f7802ac474672321857bc8b93a2c76744a
   ``ted.v``                  8,349,008    47dc2090ab4da3315fe35265c0aae3cedcf8ea25f852fc85c736d2659625dc74
   ``ted_pg.v``               33,148,815   005329554322927ead92681de7ee1a1d1dd943c1cfce02cc457d09034aae03b2
   ``ted.spef``               125,366,433  d27d0c4bf6442234b0ee9c809e03147945c2c6f370a577520fc58b542c09ea72
   ``ted.lef``                107,964      7ba207a7197a82d165cf2630f2b55f77b40769cd4502cc5940ae7fbcc85a9506
   ``ted_func.sdc``           305,715      3e5ef5228ceb3587b5dac33ec1a0fb573bd88023dd2e3aef057138eda2a66c00
   ``ted_shift.sdc``          305,703      2eb246f70695d5244b6fe906923036e043ae39b43d22a4bbe9027fe8942872f0
   ``ted_func_slow.lib``      911,660      3eb5a028b2687546d23b417a6e97307d83dd2a6a63930382ca28c13891bdb667
   ``ted_func_typical.lib``   910,290      a833254d95fd803eb58e16670c0d7596353fd5bf1b3870f8b043010eeb81a3a9
   ``ted_func_fast.lib``      909,280      c39b34e41112ae998bdaf19075745b654288c6021bac51cdb569e1ff9f116508
   ``ted_shift_slow.lib``     947,334      acb704fa4050dabf6c6ef188ed2bb774a6b9fb6b9b26f43df310c7d65a2d7589
   ``ted_shift_typical.lib``  945,897      37cd0c3b6f784dd9816b0e2a5d684d14f9e32232a663ec92bf11207955542271
   ``ted_shift_fast.lib``     944,827      bf0dbd50f383c75b4c69198ee57283503a2c3ae2ecb732d56f0fb9e0e5cc8ac5
   =========================  ===========  ================================================================

The GDS and the SPEF carry the time at which they were written, so a
rebuild gives other sums for these two files.

6 Open items
============

Release 1.0.1 meets every sign-off limit and every target of the target
check. The placed count stands at 70,719 against the first estimate of
about 50,000 (Amblygonite-TED specification, section 12.2), and the area
recovery that a later release will take is under trial. The integration
notes (Amblygonite-TED integration notes, section 7) list the misses and
weaknesses that matter at the boundary, and the README lists those of the
project.
