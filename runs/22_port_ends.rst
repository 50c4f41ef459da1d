==========================================================
Run 22: scan chain ends at the mean, input hold margin
==========================================================

1 Run
=====

Run 22 is ``make signoff RECORD=--record`` from a clean clone of commit
ea1d741 with an empty build folder, on 8 threads, started at 19:30 on
2026-12-21. Against run 18 (``runs/18_port_gates.rst``) it adds:

- the flow's own cell mirroring (``flow/mirror.tcl``) in place of
  ``optimize_mirroring``, and odb lists sorted by name, so that a commit
  gives one layout;
- a second input arrival 25 ps ahead of the reference register on the core
  inputs in the flow's mode, for hold;
- the port-gate move for the scan ports and for gates with gates below;
- the SRAM branch rule of specification 8.6;
- the power check's VCD read without real values, and the hand-off shift
  SDC with ``scan_en`` at the port.

Runs 19 to 21 (commits 520e931, 980b391 and 645a783) were stopped in their
first stages as these changes came, and gave no figure.

This record gives the run up to the project's checks; the sign-off
command was still running when this round ended.

2 Repeatability
===============

A second build of the same commit in its own folder (``run22b``) ran up to
global route beside run 22. Every database from synthesis to global route
was equal byte for byte between the two (``md5sum``), the clock stage's
``4_2_cts.odb`` and ``5_1_global_route.odb`` included. Before the change,
two sessions of the scan stage on one placed database gave different
databases in one of four trials, and a scan swap on one floorplan gave two
numberings of the same netlist.

3 Clock stage and global route
==============================

.. table:: Clock stage at SS, estimated parasitics (``cts.rpt``, and the target check on ``4_2_cts.odb``)

   ======================================  ===============  ===============
   Figure                                  Run 18           Run 22
   ======================================  ===============  ===============
   WNS, TNS at the end of the stage        +9.3, 0          +1.7, 0
   Hold SS, FF                             9.7, 4.1 ps      18.0, 4.8 ps
   Hold buffers                            4,458            5,049
   Port gate moves                         2                9
   Useful-skew moves up                    4                2
   Earliest, mean, latest register         420.4, 471.0,    414.1, 468.1,
                                           537.2 ps         512.6 ps
   Spread of the balanced group            89.2 ps          98.5 ps
   SRAM ``u_mem_ax`` after the mean        41.9 ps          26.4 ps
   Cells                                   69,229           69,832
   ======================================  ===============  ===============

The port-gate move took ``u_det``'s gate and ``u_norm``'s gate up past the
delay buffer above them, and five gates without gates below, each holding a
register on a port path. The SRAM rule dropped the second buffer of
``u_mem_ax``'s and ``u_mem_bx``'s branches.

The balanced group spread wider than in run 18. Its ends are small gates
whose trees moved after their own correction: ``_92179_`` (10 registers,
54 ps ahead of the mean) took one pad buffer when it led by 29.1 ps, and the
later trim of the delay chain above it made it earlier again;
``_92175_`` and ``_92176_`` (10 registers each, 44 ps after the mean) sit
under ``u_accum``'s gate behind a delay buffer.

.. table:: Global route and its repair, SS for setup, flow's mode (``global_route.rpt``)

   ======================  ===================  ===================
   Step                    Run 18               Run 22
   ======================  ===================  ===================
   Global route            -96.1 ps, -8,616 ps  -32.8 ps, -1,933 ps
   Repair, WNS and TNS     -0.9 ps, -0.9 ps     -3.6 ps, -6.1 ps
   Repair, hold SS and FF  15.9, 5.0 ps         19.0, 0.5 ps
   Cells after repair      69,477               70,806
   ======================  ===================  ===================

Global routing had no overflow. The repair ended 2.7 ps further from zero
in setup than run 18's, which went from -0.9 ps here to +4.6 ps in its
final database through detailed routing and the ECO's SLVT swaps.

4 Detailed route, ECO and final
===============================

Detailed routing ended with no violation. The ECO found WNS +9.0 ps at SS
and -12.1 ps of hold at FF on the routed parasitics, made 11 hold swaps to
LVT and added 427 hold buffers, and its reroute ended with no violation.
After the swaps alone its report gave -1,013.8 ps on one endpoint, which the
buffer step's own timing no longer showed (+9.0 ps); the cause was not
traced.

.. table:: Final database, flow's mode, SPEF of the final extraction (``final.rpt``)

   ======================  ==========  ==========
   Figure                  Run 18      Run 22
   ======================  ==========  ==========
   WNS, TNS at SS          +4.6, 0     +11.1, 0
   Hold at SS, FF          27.6, 5.2   26.7, 1.8
   Cells                   69,773      71,233
   Cell area               10,369.1    10,470.6
   ======================  ==========  ==========

.. table:: Project checks of run 22 (``make signoff``)

   ======================  ========  ==========================================
   Step                    Result    Detail
   ======================  ========  ==========================================
   scan-shift, fault       passed    9 chains; the fault case fails 2 of 9
   targets                 failed    balanced spread 94.5 ps against 80 ps;
                                     every other target met, SRAM branches
                                     within 15.1 ps of the mean
   targets-fault           failed    the fault case delayed
                                     ``u_ctrl.u_status_gate``, which run 22
                                     did not move for useful skew, so no
                                     planned offset could miss (fixed in
                                     98a8d6a: the case takes the first moved
                                     gate from the report)
   power, fault            passed    idle 2.4%, tracking 6.5% of full load
                                     (37.50 mW at TT)
   views, fault            passed    12,408 items, none failed
   four-state, floorplan   passed    each with its fault case
   ======================  ========  ==========================================

