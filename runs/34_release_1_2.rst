==================================
Run 34: release run of 1.2
==================================

1 Run
=====

Run 34 is ``make signoff RECORD=--record`` from a clean clone of commit
e4b1df7 with an empty build folder, on 8 threads, started at 22:24 on
2026-12-23 and ended at 02:43 on 2026-12-24, followed by ``signoff run
signoff/ted_freeze.toml --release`` in the same build folder with its own
output folder (``build/signoff/freeze_release``). No commit was pulled in
during the run. The make built release 1.1 from RTL into ``build/ted``,
the patched copy and its synthesis into ``build/eco``, and the loop freeze
ECO on release 1.1's routed database into ``build/freeze``. It then ran
the project's checks and the sign-off command on both layouts.

The run was made on a new machine of the same kind as run 31's, with no
build folder of an earlier run.

2 Release 1.1 rebuilt
=====================

The base stages gave release 1.1 again. Every committed view in
``views/`` (six Liberty models, the LEF and two SDCs) equals the one that
run 34 built byte for byte, and the netlists ``ted.v`` and ``ted_pg.v``
have the SHA-256 sums that the release notes 1.1 give for run 31. The
placement report and the final report give run 31's figures: 56,721
cells after placement, WNS -17.8 ps and TNS -1,347.8 ps after the
placement repair, and 64,549 cells, 10,193.2 um2 and WNS +10.4 ps at the
final stage.

The ECO is therefore built on the same routed database as in run 33 and
in release 1.1.

3 ECO steps
===========

The next table gives the ECO steps of run 34, each of which saved its
database. Every figure equals run 33's.

.. table:: ECO steps, run 34

   ==============  ==========================================================
   Step            Result
   ==============  ==========================================================
   ``7_1_logic``   27 cells added, 70 nets touched, global routing of the
                   touched nets
   ``7_2_route``   detailed routing of the touched nets and of the net of
                   ``u_fetch.a_y[1500]_reg/D``, 0 violations
   ``7_3_repair``  2 hold buffers, ``HB2xp67`` ahead of ``hold_freeze_reg/D``
                   (-0.1 ps at FF) and ``HB1xp67`` ahead of
                   ``u_loop.term_freeze_reg/D`` (+9.9 ps against 10 ps of
                   margin), no slew, capacitance or setup miss
   ``7_4_route``   detailed routing of the buffers' nets, 0 violations
   ``final``       the base flow's final stage: 64,578 cells, 10,196.9 um2,
                   WNS +10.4 ps at SS, hold +21.4 ps at SS and +6.9 ps at FF
   ==============  ==========================================================

The views of the ECO layout equal those that run 33 built and that
``views/freeze`` holds, all nine byte for byte. The ECO's cells and nets
are listed by name in the run 33 record and in ``7_1_logic.cells`` and
``7_1_logic.nets`` of the build.

4 Sign-off
==========

``make signoff RECORD=--record`` ran the project's checks on release 1.1,
the early checks, the sign-off command on ``signoff/ted.toml``, the
project's checks on the ECO layout and the sign-off command on
``signoff/ted_freeze.toml``. It ended ``signoff: 25 passed, 0 failed``,
and every fault case failed as it must. The sign-off command gave the
next verdicts.

::

   SIGNOFF PASS ted: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS ted_freeze: 31 passed; not applicable: antenna, levels, record

The ``--record`` runs wrote ``runs/signoff.csv`` again in the clone, and
it came out equal to the committed file, since every figure equals those
of runs 31 and 33. ``rebuilt`` passed 9 of 9 in both configurations, on
``views`` and on ``views/freeze``. ``frozen`` passed 7 of 7 against the
final database of release 1.1 that run 34 built, with no change to ports,
pins, pin order, outline, clock tree or placement but the four new flops
that the configuration allows. The ECO's goals gave the next figures.

.. table:: ECO figures against their goals, run 34

   =================  ========  ======
   Figure             Goal      Run 34
   =================  ========  ======
   ``cells_added``    <= 111    29
   ``cells_removed``  <= 346    0
   ``cells_moved``    0         0
   ``nets_rerouted``  <= 65300  92
   =================  ========  ======

The project's checks on the ECO layout all passed with their fault cases:
scan shift through all nine chains (chains 0, 4 and 8 at 1,183, 1,182 and
139 flops), targets (ten of ten), power ratios (idle 2.5%, tracking 6.6%),
view check (12,408 items), four-state run on the patched RTL, and the
three freeze mutants, each caught by the patched bench.

``signoff run signoff/ted_freeze.toml --release`` on the same build,
with its own output folder, ran from 02:44 to 03:10 at 8 jobs and gave
the next verdict.

::

   SIGNOFF PASS ted_freeze: 32 passed; not applicable: antenna, levels

All five ``[[fault]]`` entries of the ECO configuration passed on their
clean copies and failed as they must with their faults planted
(``faults`` 5 of 5), and ``record`` found every figure within its
tolerance of ``runs/signoff.csv`` (29 of 29). Release 1.2 therefore meets
the release bars.

5 Release 1.1 against release 1.2
=================================

The next table gives the sign-off figures of both layouts of run 34.

.. table:: Sign-off figures, run 34

   ==============================  =====================  =====================
   Figure                          Release 1.1            Release 1.2
   ==============================  =====================  =====================
   Setup, func, SS / TT / FF (ps)  10.4 / 179.3 / 232.9   10.4 / 178.9 / 232.2
   Setup, shift, SS / TT / FF      18.4 / 238.7 / 362.3   12.4 / 224.8 / 337.5
   Hold, SS / TT / FF (ps)         21.4 / 16.0 / 8.2      21.4 / 16.0 / 8.1
   Port skew, SS (ps)              25.5                   25.4
   Clock slew, TT (ps)             31.0                   31.0
   Balanced spread, SS (ps)        53.4                   53.3
   Placed cells                    64,549                 64,578
   Cell area (um2)                 10,193.2               10,196.9
   Registers                       9,592                  9,596
   Total power, TT (mW)            50.91                  50.91
   IR drop, VDD / VSS              1.91% / 1.36%          1.91% / 1.36%
   ==============================  =====================  =====================

6 Not done
==========

- The run records the ECO layout's figures, not a comparison of its stage
  databases with run 33's byte for byte. Run 33's build was lost with its
  machine, and its views and netlists are the evidence of equality that
  remains.
- Run 31's stage databases were lost in the same way, so release 1.1 is
  compared by its views, netlist sums and report figures only.
- The base flow's rules collide with the ECO's in the sub-make that builds
  the ECO views, and make warns of overriding recipes for three targets.
