=================================
Amblygonite-TED release notes 1.0
=================================

1 Release
=========

Release 1.0 of ``ted`` is commit 052ee08. The block is a flat ASAP7 hard
macro of 141.156 x 197.64 um with four ``fakeram7_64x256`` SRAMs, clocked
at 941 ps on ``clk`` and 10 ns on ``pclk``, with ``LANES`` = 4, full scan
and clock gating. Its RTL has not changed since run 11.

Every figure of these notes comes from run 26, the release run. Run 26 is
``make signoff RECORD=--record`` from a clean clone of commit 052ee08 with
an empty build folder, on 8 threads, followed by ``signoff run
signoff/ted.toml --release`` in the same build folder. Its run record gives
the stage figures.

2 Verdicts
==========

The next table gives the verdicts of the release run.

.. table:: Verdicts, run 26

   ==========================================  ======================================================
   Run                                         Verdict
   ==========================================  ======================================================
   ``make signoff RECORD=--record``            12 passed, 1 failed (target check, balanced spread)
   ``signoff run signoff/ted.toml``            SIGNOFF PASS, 30 checks passed, 4 with nothing to judge
   ``signoff run signoff/ted.toml --release``  SIGNOFF FAIL, 30 checks passed, ``faults`` failed
   ==========================================  ======================================================

The release bars run every ``[[fault]]`` entry, the slow ones too, and
each must pass on a clean copy of the project before its fault is planted.
Five of the six passed. The target check's entry could not, because the
target check fails on the clean copy. The balanced group of the clock tree
spreads over 89.6 ps at SS against its budget of 80 ps (Amblygonite-TED
specification, section 8.5), so release 1.0 does not meet the release
bars. Every sign-off limit is met, and the block is signed off by the
``SIGNOFF PASS`` of run 26.

The target check's entry could not have planted its fault either. Its
case (``tests/cases/targets_fault.tcl``) reads the build folder and the
skew group report from the target check's own session, and the entry's
build sourced it from ``tests/cases/plant_fault.tcl``, where neither is
set, so the build stops with ``can't read "::skew_groups_file"``. The
clean copy's failure hid this in run 26. Release 1.0.1 fixes the entry
(Amblygonite-TED release notes 1.0.1).

3 Figures
=========

The next table gives the main figures of run 26.

.. table:: Figures, run 26

   ==============================  ===========================================  ==================
   Figure                          Value                                        Source
   ==============================  ===========================================  ==================
   Setup, SS, ``func``             +7.6 ps at 941 ps                            Sign-off ``slack``
   Setup, SS, ``shift``            +38.5 ps                                     Sign-off ``slack``
   Hold, SS, TT, FF                +16.1, +15.3, +8.9 ps in both modes          Sign-off ``slack``
   Port skew, ``clk``, SS          33.8 ps against 47.05 ps                     Sign-off ``clocks``
   Clock slew, TT                  31.0 ps against 60 ps                        Sign-off ``clocks``
   Static IR drop, VDD, VSS        1.96% (13.7 mV), 1.24% (8.7 mV)              Sign-off ``ir``
   Power at TT, full load          51.6 mW, 23.7 mW of it in the SRAMs          Sign-off ``power``
   Idle and tracking / full load   2.4% and 6.5% of standard-cell power         Power check
   Flops behind clock gates        99.3%                                        Target check
   Clock tree at SS                Mean 454.4 ps, balanced spread 89.6 ps       Target check
   Placed cells, cell area         70,825, 10,444.5 um2 (51,602 synthesized)    Sign-off
   SLVT cells                      20.9%                                        Target check
   ==============================  ===========================================  ==================

4 Hand-off files
================

``make views`` builds the hand-off files from the final database into
``build/ted/views/``. The Liberty models, the LEF and the SDCs are also
committed in ``views/``, and the sign-off run's ``rebuilt`` check found
them equal to those that run 26 built. The GDS, the netlists and the SPEF
are built, not committed. The next table gives the size and SHA-256 of
every file of run 26, from ``make release-manifest``.

.. table:: Hand-off files, run 26

   =========================  ===========  ================================================================
   File                       Bytes        SHA-256
   =========================  ===========  ================================================================
   ``ted.gds``                118,094,414  daedbca69a70d01a60a1f3376aa06adbc0795ae6f0880edc2efda702e84275de
   ``ted.v``                  8,357,959    25b39f5623aa3f0c3bb7e0ca1ed8b39b5d6fe049e05f0f1eedf3d4aca4b55093
   ``ted_pg.v``               33,140,261   2e164aa82dd09da9ad4bc5cc2cefc88985ab55f4622e3137ab393fd68e324103
   ``ted.spef``               126,491,229  44666740d9e1970b2bee3cdaae4337048b5e8dce494fbe98f5960ca0979cf608
   ``ted.lef``                107,964      7ba207a7197a82d165cf2630f2b55f77b40769cd4502cc5940ae7fbcc85a9506
   ``ted_func.sdc``           316,263      61c7b57a3203157d5be4394f284ab5e81f64a4d2cd265f59a9273acc459ada1c
   ``ted_shift.sdc``          316,251      4ffe69689a5ee870d7b19d0337892f091faea46f271ce28bd6f38f903947596a
   ``ted_func_slow.lib``      911,201      d3d9a05ff76d5053ce51cd28e30a5f0e8d477f9f48fb816df1ed6b94ffe0bb63
   ``ted_func_typical.lib``   909,678      57011a0ae5810e513ed0931c52e64e9753bfc978c8a4cec23f9b5697c092f728
   ``ted_func_fast.lib``      909,019      2011549ca8841ea8fd8da62f692a57ab4ae24ed61d39d6301caab1919b19a3db
   ``ted_shift_slow.lib``     946,848      bb488f687f7421df81fef0d00595aabc4ae4c60d0b307c8810d1f388f8a67ba0
   ``ted_shift_typical.lib``  945,248      ada77d151524dcd4873ea5b7a2719b4681c867a9f30db88f2cf324e1c293b07f
   ``ted_shift_fast.lib``     944,549      73a2d209c68054c14429c51e2894dfb52f9681c7e469b4684cccae16f2bfa1f1
   =========================  ===========  ================================================================

The GDS and the SPEF carry the time at which they were written, so a
rebuild gives other sums for these two files. Between runs 25 and 26 the
SPEF differed only in its ``*DATE`` line and the GDS only in the write
times of its structures. Every other file was equal byte for byte.

5 Open items
============

The next table gives what release 1.0 leaves open.

.. table:: Open items, release 1.0

   ===============================  ==========================================================
   Item                             State
   ===============================  ==========================================================
   Balanced spread of the clock     89.6 ps at SS against 80 ps. ``u_atan``'s gate drives a
   tree                             gate that synthesis inferred, and the clock stage pads no
                                    gate with a gate below it, so its 65 registers lead the
                                    mean by 59 ps. Commit 5e86b89 changes the pad pass.
   Release bars                     ``--release`` fails on the target check's fault entry
                                    until the balanced spread is met, and the entry's build
                                    fails until commit 6820042
   ===============================  ==========================================================

The integration notes (Amblygonite-TED integration notes, section 7) list
the misses and weaknesses that matter at the boundary, and the README lists
those of the project.
