==============================================================
Run 23: run 22's layout signed off, timing-word registers early
==============================================================

1 Run
=====

Run 23 is ``make signoff RECORD=--record`` from a clean clone of commit
3db2e7e with an empty build folder, on 8 threads, started at 12:44 on
2026-12-22 and ended at 15:06. Its flow files are those of run 22 (commit
ea1d741), whose sign-off command had not ended when that machine stopped.
Commit 3db2e7e adds only the project checks' fixes since run 22 and takes
the hold and port skew rows out of ``signoff/pending``.

Run 23 ran on a new machine of the same kind. Its stage reports equal run
22's figure for figure: 69,832 cells and WNS +1.7 ps after the clock
stage, -32.8 ps and -1,932.6 ps at global route, -3.6 ps and 70,806 cells
after its repair, 0 router violations, and 71,233 cells, 10,470.6 um2,
WNS +11.1 ps at SS and hold +1.8 ps at FF in the final database
(``final.rpt``). Run 22's record (``runs/22_port_ends.rst``) gives the stage
tables, which this record does not repeat.

2 Sign-off
==========

The sign-off command ended ``SIGNOFF FAIL``: 28 checks passed and
``clocks`` failed. ``frozen``, ``antenna``, ``rebuilt``, ``levels`` and
``record`` had nothing to judge (no frozen layout, no antenna rules in the
kit, no committed view at this commit, a flat design, a ``--record`` run).
The next table gives the timing of the routed design from sign-off's
extraction, one corner a session.

.. table:: Sign-off slack, run 23 (ns)

   ======  ==============  =============  ==============  =============
   Corner  Setup ``func``  Hold ``func``  Setup ``shift``  Hold ``shift``
   ======  ==============  =============  ==============  =============
   SS      +0.0111         +0.0267        +0.0415         +0.0267
   TT      +0.1775         +0.0162        +0.2390         +0.0162
   FF      +0.2410         +0.0018        +0.3521         +0.0018
   ======  ==============  =============  ==============  =============

Run 18's hold misses are gone: ``scan_in[1]`` and the spectrum bus meet
hold at every corner, and the worst hold path at FF is an internal one
(``status_dropped[12]_reg`` to ``hold_dropped[12]_reg``). The other figures
of the run follow.

.. table:: Other sign-off figures, run 23

   ===============================  ================================================
   Figure                           Value
   ===============================  ================================================
   Clock slew at TT                 40.0 ps against 60 ps
   Port skew, ``clk``, SS, TT, FF   49.9 ps (25 of 560 over 47.05 ps), 35.7, 27.9 ps
   Mean register arrival, SS        451.0 ps
   Static IR drop, VDD and VSS      13.7 mV (1.96%) and 8.7 mV (1.25%), against 3%
   Worst slew, capacitance at SS    0.302 ns against 0.32 ns, 8.7 fF against 23.0 fF
   Power at TT, workload            51.7 mW (23.7 mW in the four SRAMs)
   Placed cells, cell area          71,233, 10,470.6 um2
   Die                              141.156 x 197.64 um (27,898 um2)
   ===============================  ================================================

3 Port skew
===========

The 25 registers that launch ``tp_phase`` and ``tp_valid`` came 47.8 to
49.9 ps ahead of the mean at SS, against 47.05 ps (``tp_phase[10]_reg`` at
401.1 ps, mean 451.0 ps). They sit under the loop filter's gate
``u_loop.u_gate.u_icg``, which the clock stage had padded with two buffers
when it led the mean by 45.2 ps. The stage's branch balance then trimmed
the delay chain above the padded gate, so that its registers led by 30.4 ps
at the end of the stage, and by 49.3 ps once routed: the estimate's clock
wires run long, and less so on this branch than on the average one.

.. table:: Loop filter gate's registers against the mean at SS

   ==========================================  ==========  ==========
   Database                                    Mean        Registers
   ==========================================  ==========  ==========
   ``4_2_cts.odb``, placement estimate         468.1 ps    437.7 ps
   ``final.odb``, final SPEF                   451.0 ps    401.7 ps
   ==========================================  ==========  ==========

The same trim left ``_92179_`` early in run 22, which the record of run 22
gives as a cause of the balanced group's spread. Commit 5301f44 pads the
early gates a second time after the balance, and the clock stage report
gives the worst port register lead and lag on the estimate (31.7 ps and
26.8 ps on run 23's ``4_2_cts.odb``). Run 25 builds it.

4 Project checks
================

``make signoff`` ended ``signoff: 11 passed, 2 failed``.

.. table:: Project checks, run 23

   ======================  ========  ==========================================
   Step                    Result    Detail
   ======================  ========  ==========================================
   scan-shift, fault       passed    9 chains; the fault case fails 2 of 9
   targets                 failed    balanced spread 94.5 ps against 80 ps;
                                     every other target met
   targets-fault           passed    every planted fault named
   power, fault            passed    idle 2.4%, tracking 6.5% of full load
                                     (37.50 mW standard cells at TT)
   views, fault            passed    12,408 items, none failed
   four-state, floorplan   passed    each with its fault case
   command                 failed    sign-off FAIL on ``clocks``, as above
   ======================  ========  ==========================================

5 Views, power report and pictures
==================================

The hand-off views of this run are committed in ``views/`` (commit
8d74c84), and a second session of ``flow/views.tcl`` on the same database
gave the same files byte for byte (``ted_func_fast.lib``,
``ted_shift_slow.lib``, ``ted_shift.sdc``, ``ted.lef``). The power report
(``make power-report RUN=23``), the integration notes, the layout picture
and the placement picture are of this run.

6 Not checked
=============

The output model's error on ``apb_prdata`` (3.2 ps at SS on bit 7, within
the 4.0 ps tolerance) and the transient -1,013.8 ps that the ECO's report
gives after its swaps were not traced further.
