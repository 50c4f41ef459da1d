=================================
Amblygonite-TED release notes 1.2
=================================

1 Release
=========

Release 1.2 of ``ted`` is commit e4b1df7. It adds the loop freeze to
release 1.1 as a functional ECO on release 1.1's routed database. The host
sets CTRL[1] FREEZE and commits it while the chromatic-dispersion stage
re-acquires. Each spectrum that was taken frozen still gives exactly one
word at the unchanged latency, and the integrator and ``tp_phase`` keep
their values, so the word repeats. STATUS[3] shows the active freeze, and
ID.VERSION reads 02. The Amblygonite-TED interface, section 5.5, and the
Amblygonite-TED specification, sections 2.8 and 15, give the change, and
the Amblygonite-TED design review gives its findings F1 to F6.

The outline, pins, floorplan, clock tree and every placed cell of release
1.1 are kept. The ECO adds 27 cells and 2 hold buffers (64,578 placed
cells) and routes again only the nets that it touches. The RTL, testbench
and model of release 1.1 stay in the tree unchanged, and the change is
held as patches in ``eco/``, which make applies to a copy in
``build/eco``. That copy's synthesis with release 1.1's script is the
reference of the equivalence check.

Every figure of these notes comes from run 34, the release run. Run 34 is
``make signoff RECORD=--record`` from a clean clone of commit e4b1df7
with an empty build folder, on 8 threads, followed by ``signoff run
signoff/ted_freeze.toml --release`` in the same build folder with its own
output folder. The make builds release 1.1 from RTL, then the ECO on its
routed database, and runs both sign-off configurations and the project's
checks on both layouts. Its run record gives the ECO steps and the
comparison with release 1.1.

2 Verdicts
==========

The next table gives the verdicts of the release run.

.. table:: Verdicts, run 34

   ===================================================  ======================================================
   Run                                                  Verdict
   ===================================================  ======================================================
   ``make signoff RECORD=--record``                     25 passed, 0 failed
   ``signoff run signoff/ted.toml``                     SIGNOFF PASS, 30 checks passed
   ``signoff run signoff/ted_freeze.toml``              SIGNOFF PASS, 31 checks passed
   ``signoff run signoff/ted_freeze.toml --release``    SIGNOFF PASS, 32 checks passed
   ===================================================  ======================================================

The release bars run every ``[[fault]]`` entry of the ECO configuration
and check the run's figures against ``runs/signoff.csv``. All five fault
entries passed (the ECO's scan shift, four-state, power, target and view
checks each fail on their planted fault), and ``record`` passed its 29
items. The release run took 26 minutes at 8 jobs. The ``frozen``
check held the ECO layout to release 1.1's final database of the same run
(ports, pins, pin order, outline, clock tree and placement), with the four
new flops as the clock tree's allowed changes. Release 1.2 therefore
meets the release bars, and the block is signed off by the ``SIGNOFF
PASS`` of both runs of the ECO configuration.

3 Figures
=========

The next table gives the main figures of the ECO layout of run 34 beside
those of release 1.1, which run 34 built again with run 31's figures.

.. table:: Figures, run 34

   ==============================  ===========================  ===========================  ==================
   Figure                          Release 1.2                  Release 1.1                  Source
   ==============================  ===========================  ===========================  ==================
   Setup, SS, ``func``             +10.4 ps at 941 ps           +10.4 ps                     Sign-off ``slack``
   Setup, SS, ``shift``            +12.4 ps                     +18.4 ps                     Sign-off ``slack``
   Hold, SS, TT, FF                +21.4, +16.0, +8.1 ps        +21.4, +16.0, +8.2 ps        Sign-off ``slack``
   Port skew, ``clk``, SS          25.4 ps against 47.05 ps     25.5 ps                      Sign-off ``clocks``
   Clock slew, TT                  31.0 ps against 60 ps        31.0 ps                      Sign-off ``clocks``
   Static IR drop, VDD, VSS        1.91% (13.4 mV), 1.36%       1.91%, 1.36%                 Sign-off ``ir``
   Power at TT, full load          50.9 mW, 23.7 mW in SRAMs    50.9 mW                      Sign-off ``power``
   Idle and tracking / full load   2.5% and 6.6%                2.5% and 6.6%                Power check
   Flops behind clock gates        99.3%                        99.3%                        Target check
   Clock tree mean, spread, SS     435.5 ps, 53.3 ps            435.4 ps, 53.4 ps            Target check
   Placed cells, cell area         64,578, 10,196.9 um2         64,549, 10,193.2 um2         Sign-off
   Synthesized cells               51,395 (patched copy)        51,602                       Synthesis
   SLVT cells                      23.8%                        23.8%                        Target check
   Scan flops, longest chain       9,596, 1,183                 9,592, 1,182                 Scan chain report
   ==============================  ===========================  ===========================  ==================

The shift-mode setup figure is the APB through path from ``apb_paddr[9]``
to ``apb_prdata[2]``, which lost 6.0 ps to the read data gates of the
ECO. It is also the least setup slack of any port in mode ``func``
(Amblygonite-TED integration notes, section 3.2).

4 Changes since release 1.1
===========================

Release 1.2 changes the block's function and adds to its layout, but no
file that builds release 1.1. The next table lists the commits between
release 1.1 (commit 54c3c69) and this release that change what is built
or checked.

.. table:: Changes since release 1.1

   =======  ===================================================================
   Commit   Change
   =======  ===================================================================
   a1fd8da  The RTL, model and bench patches of the loop freeze in ``eco/``,
            applied to a copy, the ECO scripts, the ECO sign-off
            configuration and the make targets of the ECO and its checks.
   bbd9987  Global routing follows the edits so that new nets get guides, the
            net of the one pin without an access point is routed again, new
            flops head their chains, and hold buffers on the ECO's paths are
            found by query.
   6aa5fdf  The committed views of the ECO layout in ``views/freeze``, and
            the specification, interface and design review of release 1.2.
   =======  ===================================================================

The registers that software sees change as the next table gives. The
Amblygonite-TED interface, section 5, has the whole map.

.. table:: Register changes

   ==========  ======  ===============================================  ==================
   Register    Bits    Release 1.2                                      Release 1.1
   ==========  ======  ===============================================  ==================
   CTRL        [1]     FREEZE, read-write, reset 0, shadow set          Unused, reads 0
   STATUS      [3]     FREEZE of the active set                         Unused, reads 0
   ID          [15:8]  VERSION 02 (ID 0x7ED00204 at four lanes)         VERSION 01
   ==========  ======  ===============================================  ==================

5 Hand-off files
================

``make freeze-views`` builds the hand-off files of the ECO layout from its
final database into ``build/freeze/views/``. The Liberty models, the LEF
and the SDCs are also committed in ``views/freeze``, and the sign-off
run's ``rebuilt`` check found them equal to those that run 34 built. The
LEF equals release 1.1's, since the outline and pins did not change. The
GDS, the netlists and the SPEF are built, not committed. The next table
gives the size and SHA-256 of every file of run 34, from ``make
release-manifest BUILD_DIR=build/freeze``.

.. table:: Hand-off files of the ECO layout, run 34

   =========================  ===========  ================================================================
   File                       Bytes        SHA-256
   =========================  ===========  ================================================================
   ``ted.gds``                117,963,332  32cde131421d9c3fc90fdd895e7931a89efde3d0d4073a167d3e33415106fe0b
   ``ted.v``                  7,869,751    38ca0f5f2ac6436f0edc61b7f9b23a9c6fade25545eccd8c5ffb099a1f7d61bb
   ``ted_pg.v``               32,933,920   a383145979463068f94299ee985873352608cecf0b203af4b7e7175117981708
   ``ted.spef``               127,377,593  49ec52ad5e590e08052d6cec0593126fd811c36fb3533edd18abfd7efd02e4be
   ``ted.lef``                107,964      7ba207a7197a82d165cf2630f2b55f77b40769cd4502cc5940ae7fbcc85a9506
   ``ted_func.sdc``           320,723      1ef22819bfb08bb327dc92fb1e84fe3a2b8015b009dac83124a1d07dc3fd7491
   ``ted_shift.sdc``          320,711      a06104d59843102e30c36ebce7e14d5cffdf0af88b5c3a0bfcd344d2da87fd48
   ``ted_func_slow.lib``      911,965      057de46c064ef8e38902f2beb643c11f02d11435e20b0ae54c6274609ddb7053
   ``ted_func_typical.lib``   910,347      cf08d470831b8b98e98fd437c777d4698e5c7209c6bf4b318a743d00094471b3
   ``ted_func_fast.lib``      909,649      9a9e6283771371ceca2885fd107b0611239d53f69a547da15ad455a7c768e7b0
   ``ted_shift_slow.lib``     947,637      b2aee1d4e21b31d257c10d9c52e68deab5c8a7b92eb7d430da6a5b63d83335fa
   ``ted_shift_typical.lib``  945,945      34d030df52e73f7336a4eeeda9358843ebc942a23e45e78c42a9e320f3b11efc
   ``ted_shift_fast.lib``     945,206      3ce5a147132e9ebef39d9c7245a4842543af88a2f7355e146261084c5443d5d6
   =========================  ===========  ================================================================

The GDS and the SPEF carry the time at which they were written, so a
rebuild gives other sums for these two files.

6 Open items
============

Release 1.2 meets every sign-off limit and every target of the target
check. The placed count of 64,578 stays over the 60,000 that release 1.1
aimed at, as in release 1.1 (Amblygonite-TED specification, section
12.2). The ECO's goals on ``nets_rerouted`` and ``cells_removed`` were set
before its first run, when the plan still routed every signal wire again,
and are loose bounds (at most 65,300 and 346, against 92 and 0). The
integration notes (Amblygonite-TED integration notes, section 7) list the
misses and weaknesses that matter at the boundary, and the README lists
those of the project.
