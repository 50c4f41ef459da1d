==================================
Run 33: loop freeze ECO
==================================

1 Run
=====

Run 33 is the first full build and sign-off of the loop freeze ECO on
release 1.1's routed database. It was made in the working tree of commit
bbd9987, whose ECO scripts it ran, on a copy of run 31's build folder
(hard links to its stage databases, so that no base stage ran again). The
ECO steps ran one at a time through make, on 8 threads, on 2026-12-23. The
sign-off command then ran on the ECO configuration (``signoff/ted_freeze.toml``)
twice, the second time with ``--record``, together with the project's own
checks on the ECO layout. It is not a release run: release 1.2 needs
``make signoff RECORD=--record`` from a clean clone, which builds release
1.1 first.

The patched copy in ``build/eco`` holds the RTL, bench and model patches
of ``eco/``, and its synthesis with the unchanged script has 51,395 cells
against release 1.1's 51,602. That netlist is the reference of the
equivalence check.

2 ECO steps
===========

The next table gives the steps, each of which saves its database.

.. table:: ECO steps, run 33

   ==============  ==========================================================
   Step            Result
   ==============  ==========================================================
   ``7_1_logic``   27 cells added, 70 nets touched, legalized with every
                   start cell locked (largest move 2.1 um), global routing
                   of the touched nets
   ``7_2_route``   detailed routing of the touched nets and of one stuck
                   net, 0 violations
   ``7_3_repair``  2 hold buffers (``hold_freeze_reg/D`` at -0.1 ps and
                   ``u_loop.term_freeze_reg/D`` at +9.9 ps against 10 ps of
                   margin at FF), no slew, capacitance or setup miss
   ``7_4_route``   detailed routing of the 5 nets of the buffers, 0
                   violations
   ``final``       the base flow's final stage: fill, views, extraction
   ==============  ==========================================================

Five attempts at routing failed before this run. The first four worked on
a database written without global routing of the edits, so the 27 new nets
had no guides. Detailed routing of the touched nets stopped with DRT-1231
(no access point) on ``u_fetch.a_y[1500]_reg/D``, far from every new cell.
A retry in the same session left 96 shorts among the APB cells and the new
nets unrouted. With the 985 nets of the new cells' neighbours routed again
too, it stopped on the same pin. A route of every signal wire gave 0
violations but left the 27 new nets unrouted. The editing step now runs
between ``global_route -start_incremental`` and ``-end_incremental``,
which gives the new and changed nets their guides. The fifth attempt, with
guides, stopped on the same pin again, so the routing step adds that pin's
net (``rdata_ay[220]``) to the touched nets. The router then cleared its
438 violations in its own passes and ended with none.

The first routed run inserted ``hold_freeze_reg`` into scan chain 0 after
its nearest member, ``u_det.ad_low[4]_reg``. Its scan wire loaded that
flop's output (147 ps of slew) and cost 11.1 ps of setup on
``u_det.first_im[36]_reg`` (-11.1 ps at SS in the repair step's report).
Every new flop now heads its chain, between the ``scan_in`` buffer and
the first flop, so no functional net takes a scan load.

3 Sign-off
==========

The first sign-off run gave 30 checks passed and failed ``rebuilt``,
because the ECO's views were not yet in ``views/freeze``, and ``record``,
because ``runs/signoff.csv`` had no row for ``ted_freeze``.
``make freeze-release-views`` then copied the views of this build, and
the second run, with ``--record``, gave ``rebuilt`` 9 of 9 and the verdict
below, from 20:50 to 21:08.

::

   SIGNOFF PASS ted_freeze: 31 passed; not applicable: antenna, levels, record

Equivalence with the patched copy's synthesis, ``rtl`` against the
patched RTL, the patched bench (16 of 16), coverage (100% of lines, 97.4%
of branches), mutants (28 of 30 and 18 of 20, the same four survivors as
release 1.1), crossings, slack at every corner in both modes, clocks,
electrical, DRC, LVS and IR drop are among the 31.

``signoff run signoff/ted_freeze.toml --release`` on the same build, with
its own output folder, then gave the next verdict, with ``faults`` 5 of 5
(the ECO's scan shift, four-state, power, target and view checks each fail
on their planted fault) and ``record`` 29 of 29 against the rows of the
run before.

::

   SIGNOFF PASS ted_freeze: 32 passed; not applicable: antenna, levels

``frozen`` passed 7 of 7 against release 1.1's ``final.odb`` (ports,
pins, pin order, outline, clock tree and placement), with the four new
flops as the allowed changes of the clock tree. Its figures against the
goals that were set before the first run are given in the next table.

.. table:: ECO figures against their goals, run 33

   =================  ========  ======  =====================================
   Figure             Goal      Run 33  Origin
   =================  ========  ======  =====================================
   ``cells_added``    <= 111    29      27 cells of the edit, 2 hold buffers
   ``cells_removed``  <= 346    0       fillers are not counted
   ``cells_moved``    0         0
   ``nets_rerouted``  <= 65300  92      touched nets, buffer nets, the stuck
                                        net and neighbours the router moved
   =================  ========  ======  =====================================

The goals were set from the plan as it stood before the first sign-off run,
when the route still removed every signal wire. ``cells_removed`` and
``nets_rerouted`` are therefore loose, and the record gives the measured
counts.

The project's own checks passed on the ECO layout:

- scan shift through all nine chains (``scan-shift: 9 passed, 0 failed``),
  with chains 0, 4 and 8 at 1,183, 1,182 and 139 flops, and its fault case;
- targets (gated flops 99.3%, SLVT 23.8%, clk mean 434.5 ps, balanced
  spread 53.3 ps at SS), and its fault case;
- power ratios (idle 2.5%, tracking 6.6%, standard cells 36.381 mW at
  full load), and its fault case;
- view check of the ECO views, and its fault case;
- four-state run on the patched RTL, and its fault case;
- the three freeze mutants of the patched RTL, each caught by the
  patched bench (``tests/freeze/run_mutants.sh``).

4 Release 1.1 against the ECO
=============================

The next table gives the sign-off figures of release 1.1 (run 31) and of
the ECO layout (run 33).

.. table:: Sign-off figures, run 31 and run 33

   ==============================  =====================  =====================
   Figure                          Run 31                 Run 33
   ==============================  =====================  =====================
   Setup, func, SS / TT / FF (ps)  10.4 / 179.3 / 232.9   10.4 / 178.9 / 232.2
   Setup, shift, SS / TT / FF      18.4 / 238.7 / 362.3   12.4 / 224.8 / 337.5
   Hold, SS / TT / FF (ps)         21.4 / 16.0 / 8.2      21.4 / 16.0 / 8.1
   Port skew (ps)                  25.5                   25.4
   Balanced spread, SS (ps)        53.4                   53.3
   Placed cells                    64,549                 64,578
   Cell area (um2)                 10,193.2               10,196.9
   Standard cells, full load (mW)  36.380                 36.381
   Total power (mW)                50.91                  50.91
   IR drop, VDD                    1.91%                  1.91%
   ==============================  =====================  =====================

The least shift-mode setup slack is the APB through path from
``apb_paddr[9]`` to ``apb_prdata[2]``, whose output budget the SS corner
times in both modes. It lost 6.0 ps, since the new read gates load the
address decode nets of the read data.

5 Hold ECO stage of the base flow
=================================

Run 31's ECO report shows a WNS of -973.0 ps between the hold swaps and
the buffer repair. The stage was replayed on run 31's routed database up
to its hold swaps. After them, ``sta::worst_slack_vertex`` names
``capture_data[321]_reg/D``, whose input path from ``sp_data[321]`` runs
through four of the seven cells swapped to LVT (``hold37321``,
``hold35043``, ``input27980`` and ``hold35044``). A full report to that pin
gives +339.7 ps (arrival 971.0 ps, required 1,310.7 ps), and no path
below -100 ps exists at that point. The -973.0 ps is the incremental worst
slack that OpenSTA keeps after ``swapMaster``, not the slack of a path, and
the stage's own figures proc reads it. The stage's repair and its final
timing do not use that figure. The stage script is frozen with release
1.1, so the defect (the report row reads a stale figure) is listed for the
next base release.

6 Not done
==========

- Release 1.2 is not made. Its run is ``make signoff RECORD=--record``
  from a clean clone, then ``signoff run signoff/ted_freeze.toml
  --release``.
- The ``--release`` pass of run 33 is on a build made stage by stage in
  a working tree, not on a clean clone, so it does not make release 1.2.
- The base flow's rules collide with the ECO's in the sub-make that builds
  the ECO views (make warns of overriding recipes for three targets).
- Two makes started at once in one tree race on the stamps of the base
  stages. Once in this session, that deleted a stamp and began to rebuild
  release 1.1's stages. The build was restored from run 31's folder.
