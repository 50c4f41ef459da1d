=================================
Amblygonite-TED release notes 2.0
=================================

1 Release
=========

Release 2.0 of ``ted`` is commit d6739fe. It is a new full-layer layout
with the function of release 1.2 and drops in for it at the chip level.
The loop freeze, which release 1.2 added by ECO, is now part of the RTL,
model and testbench, and the base layers are ready for changes in metal
alone. Three things are new in the layout:

- 54 groups of spare cells, 14 cells each, on a staggered grid over the
  standard-cell rows, so that every row site lies within 20 um of a group
  (Amblygonite-TED specification, section 16.1);
- the eight ID.VERSION bits, each driven by its own tie cell beside a tie
  cell of the other value, so that a change of VERSION moves one
  connection a bit (Amblygonite-TED specification, section 16.2);
- a new clock tree whose register means stay within 10 ps of release
  1.2's, to which a chip built on release 1.2 balanced its own clock
  (Amblygonite-TED specification, section 8.5).

The die, core, rows, SRAM places, signal pins and supply straps are those
of release 1.2, and the LEF of release 2.0 equals release 1.2's byte for
byte. Software sees no change: ID reads 0x7ED00204 at four lanes, and
every register behaves as in release 1.2 (Amblygonite-TED interface,
section 5).

Every figure of these notes comes from run 36, the release run. Run 36 is
``make signoff RECORD=--record`` from a clean clone of commit d6739fe with
an empty build folder, on 8 threads, followed by ``signoff run
signoff/ted.toml --release`` in the same build folder with its own output
folder. The figures of release 1.2 come from run 34 (commit e4b1df7).

2 Verdicts
==========

The next table gives the verdicts of the release run.

.. table:: Verdicts, run 36

   ===================================================  ======================================================
   Run                                                  Verdict
   ===================================================  ======================================================
   ``make signoff RECORD=--record``                     16 passed, 0 failed
   ``signoff run signoff/ted.toml --record``            SIGNOFF PASS, 31 checks passed
   ``signoff run signoff/ted.toml --release``           SIGNOFF PASS, 32 checks passed
   ===================================================  ======================================================

The make ran from 09:32 to 12:36 on 2026-12-24, and the release run from
13:23 to 13:45 at 8 jobs. Every stage database of run 36 equals that of run
35, the first layout of release 2.0, byte for byte. ``frozen`` held ports,
pins, pin order and outline to release 1.2's footprint (4 of 4), and
``rebuilt`` found the committed views and spare map equal to those that run
36 built (10 of 10). The release bars ran all seven ``[[fault]]`` entries,
among them the spare and target checks, and each passed on its clean copy
and failed with its fault planted. ``record`` passed its 29 items against
the figures that the ``--record`` run wrote. The project's checks passed
with their fault cases: scan shift through all nine chains, targets (14 of
14, the register means among them), spares (11 of 11), power ratios, the
view check (12,408 items), the four-state run, the floorplan check and the
three freeze mutants. Release 2.0 therefore meets the release bars, and
the block is signed off by the ``SIGNOFF PASS`` of both runs.

3 Figures
=========

The next table gives the main figures of run 36 beside those of release
1.2.

.. table:: Figures, run 36

   ==============================  ============================  ===========================  ==================
   Figure                          Release 2.0                   Release 1.2                  Source
   ==============================  ============================  ===========================  ==================
   Setup, SS, ``func``             +9.1 ps at 941 ps             +10.4 ps                     Sign-off ``slack``
   Setup, SS, ``shift``            +38.5 ps                      +12.4 ps                     Sign-off ``slack``
   Hold, SS, TT, FF                +13.6, +14.9, +7.6 ps         +21.4, +16.0, +8.1 ps        Sign-off ``slack``
   Port skew, ``clk``, SS          24.2 ps against 47.05 ps      25.4 ps                      Sign-off ``clocks``
   Clock slew, TT                  30.4 ps against 60 ps         31.0 ps                      Sign-off ``clocks``
   Static IR drop, VDD, VSS        1.90% (13.3 mV), 1.33%        1.91% (13.4 mV), 1.36%       Sign-off ``ir``
   Power at TT, full load          50.95 mW, 23.7 mW in SRAMs    50.91 mW, 23.7 mW            Sign-off ``power``
   Idle and tracking / full load   2.6% and 6.8%                 2.5% and 6.6%                Power check
   Flops behind clock gates        99.3% (98.2% with spares)     99.3%                        Target check
   Balanced group, mean, spread    443.2 ps, 67.5 ps at SS       435.5 ps, 53.3 ps            Target check
   Placed cells, cell area         65,661, 10,335.0 um2          64,578, 10,196.9 um2         Sign-off
   Spare cells                     756 in 54 groups              none                         Spare check
   Synthesized cells               51,484                        51,395 (patched copy)        Synthesis
   SLVT cells                      24.6%                         23.8%                        Target check
   Scan flops, longest chain       9,596, 1,183                  9,596, 1,183                 Scan chain report
   Latency, throughput             42 cycles, 16 cycles          42 cycles, 16 cycles         Sign-off ``bench``
   ==============================  ============================  ===========================  ==================

The next table gives each clock's register mean, the figure that a chip
built on release 1.2 balanced its own clock to, from the target check of
both runs. The target check holds each within 10 ps of release 1.2's.

.. table:: Register clock means, release 1.2 and release 2.0 (ps)

   ============  ===========  ===========  ======  ======
   Clock         Release 1.2  Release 2.0  Change  Window
   ============  ===========  ===========  ======  ======
   ``clk``, SS   434.5        442.1        +7.6    10.0
   ``clk``, FF   254.8        258.0        +3.2    10.0
   ``pclk``, SS  150.6        155.6        +5.0    10.0
   ``pclk``, FF  88.3         90.8         +2.5    10.0
   ============  ===========  ===========  ======  ======

The placed count is 65,661 with the spares and 64,905 without, against
about 65,000 to 65,500 that the release aimed at. The run 36 record gives
the cells by origin against release 1.2. The functional cells are 327 more
than release 1.2's, most of them setup and hold repair in the clock stage,
since the placement of the merged netlist started 10 ps worse than run
34's.

4 Changes since release 1.2
===========================

The next table lists the commits between release 1.2 (commit e4b1df7) and
this release that change what is built or checked.

.. table:: Changes since release 1.2

   =======  ===================================================================
   Commit   Change
   =======  ===================================================================
   339ace7  Release 1.2's RTL, model and testbench merged from the ECO
            patches, with the lock copied again. ID.VERSION comes from 16
            tie cells in ``rtl/ted_version.sv``. The ECO, its configuration,
            its views and its make targets are retired.
   3623dab  The floorplan takes release 1.2's die, core and pins from
            ``constraints/ted_footprint.def``, written by
            ``flow/footprint.py`` from run 34's final DEF. The sign-off
            ``frozen`` check keeps ports, pins, pin order and outline
            against it. Placement moves each open version tie beside its
            partner.
   befeb45  The back-end unit benches start from a clean tree.
   5f801c2  The spare stage, its map and its check with a fault case. The
            project's checks count the spares apart. The clock stage trims
            each clock's root towards release 1.2's means, and the target
            check judges them with a fault case. The hold ECO stage reports
            its figures after a full arrival update. The repeated gate and
            register walks of the clock stage are merged.
   36f8426  The target check's fault case leaves the spares alone, and the
            spare map is compared by ``rebuilt``.
   47a0e18  The committed views and spare map of release 2.0, and spares in
            their own colour in the layout picture.
   957e6b4  One clock gate model and the tie cell models in
            ``tests/models``, shared by the unit benches and the four-state
            run.
   =======  ===================================================================

5 Hand-off files
================

``make views`` builds the hand-off files from the final database into
``build/ted/views/``. The Liberty models, the LEF, the SDCs and the spare
map are also committed in ``views/``, and the sign-off run's ``rebuilt``
check found all ten equal to those that run 36 built. The LEF equals release
1.2's, and its sum is the one that the release notes 1.2 give. The GDS, the netlists
and the SPEF are built, not committed. The next table gives the size and
SHA-256 of every file of run 36, from ``make release-manifest``.

.. table:: Hand-off files, run 36

   =========================  ===========  ================================================================
   File                       Bytes        SHA-256
   =========================  ===========  ================================================================
   ``ted.gds``                118,261,748  67edeac96f8296aab159acd4c62f9c3467e3ebd781c732129593468afb388bb3
   ``ted.v``                  7,960,389    4ef0db22e1dfed7cbbf317c52c0f217e608c92d0e8ad2526047572ea162a4d17
   ``ted_pg.v``               32,779,515   6e75e3f52bac3a3e121b0437779a06cbcb7d50a39bf687f9254edd95c630dd19
   ``ted.spef``               127,806,207  f6dbcec93d242f07119c2bba83b9f48096b841736230a99f3ccdb4c1d5a20bc2
   ``ted.lef``                107,964      7ba207a7197a82d165cf2630f2b55f77b40769cd4502cc5940ae7fbcc85a9506
   ``ted_func.sdc``           313,349      93aed377c927b5e7ce8807659ac16040dd56c1cf01ef02561d1d7f8288496a75
   ``ted_shift.sdc``          313,337      2dcce511702509738ab33ae3963f631579886093e9e599740b8c70ee6db6bef6
   ``ted_func_slow.lib``      911,652      2876ceab43572321aed3f3b111f5bd4499d1918cde70f4e6a39ab214f2bd2e26
   ``ted_func_typical.lib``   910,353      ccd86198ccacbdd5dbb7f7315ac760a52cc649afb173f32c72e5009687e03ce7
   ``ted_func_fast.lib``      909,481      62d3a2302e4eb4c7cb27d1f86c4b9b8353745d51b88f9677128f91dc48fa2a42
   ``ted_shift_slow.lib``     947,332      febcdac32cc57f9db4ade6ed1310a9c957895b3b6c59596cbf588a304f15cb72
   ``ted_shift_typical.lib``  945,962      5325d9f260114ce1a504e3dfdb70f19c6f61392699af4ae9d2369a2ee3b3ed72
   ``ted_shift_fast.lib``     945,037      f30d4eba750d3f4af60fe613c5a7e7a082c1055ffa87b22651df8c85077a239a
   =========================  ===========  ================================================================

The GDS and the SPEF carry the time at which they were written, so a
rebuild gives other sums for these two files.

6 Open items
============

Release 2.0 meets every sign-off limit and every target of the target
check. The next items are open.

- The placed count of 65,661 is 161 over the 65,500 that the release aimed
  at.
- The clock stage's root trim estimates the routed means from run 34's
  offsets. It missed the routed ``clk`` mean at SS by 6.8 ps, and no trim
  cell was inserted. The mean is 2.4 ps inside its window.
- The hand-off SDC's ``clk`` reference register arrives 2.3 ps after the
  mean at SS and 4.5 ps after it at FF (Amblygonite-TED integration notes,
  section 3.1).
- In mode ``shift`` OpenSTA warns (STA-1521) on each spare flop's SE pin,
  where the SDC's case value of 1 meets the tie's 0. The spare flops have
  no timing path, so no check is affected.

The integration notes (Amblygonite-TED integration notes, section 7) list
the misses and weaknesses that matter at the boundary, and the README
lists those of the project.
