=====================================================
Run 18: port gates moved up, scan controls buffered
=====================================================

1 Run
=====

Run 18 is ``make signoff RECORD=--record`` from a clean clone of commit
d777cb8 with an empty build folder, on 8 threads, started at 15:22 on
2026-12-21. Against run 14 it adds the buffers at ``scan_en`` and
``scan_mode``, a second branch balance after the leaf moves, and the
move of a late gate of port registers up the tree. Runs 15, 16 and 17
(commits b989dda, c2481f4 and e989f28) were stopped in their first
stages when each of these fixes came, and gave no figure.

The run was stopped by the end of a session in detailed routing and
resumed in the next at the same commit and build folder, from the start of
detailed routing. It ended ``signoff: 8 passed, 5 failed`` with sign-off
``SIGNOFF FAIL`` on ``slack`` and ``clocks``; section 4 gives each miss
and its fix, which went into run 22.

2 Clock stage and global route
==============================

.. table:: Clock stage at SS, estimated parasitics (``cts.rpt``, and the target check on ``4_2_cts.odb``)

   ======================================  ===============  ===============
   Figure                                  Run 14           Run 18
   ======================================  ===============  ===============
   WNS, TNS at the end of the stage        +9.3, 0          +9.3, 0
   Hold SS, FF                             12.9, 4.6 ps     9.7, 4.1 ps
   Hold buffers                            4,404            4,458
   Buffers ahead of early gates            10               25
   Port gate moves                                          2
   Useful-skew moves up                    2                4
   Earliest, mean, latest register         435.4, 471.7,    420.4, 471.0,
                                           537.0 ps         537.2 ps
   Spread of the balanced group                             89.2 ps
   SRAM ``u_mem_ax`` after the mean                         41.9 ps
   Worst register clock slew               39.3 ps          38.5 ps
   ======================================  ===============  ===============

On the clock stage's estimate the registers of all eight capture gates
came within 9.9 ps of the register mean at SS (the first capture gate's
64 registers at 466.2 ps against 471.0 ps), against 48 ps late for the
first gate in run 14.

.. table:: Global route and its repair, SS for setup, flow's mode (``global_route.rpt``)

   ======================  ===================  ===================
   Step                    Run 14               Run 18
   ======================  ===================  ===================
   Global route            -23.0 ps, -1,562 ps  -96.1 ps, -8,616 ps
   Repair, WNS and TNS     +3.3 ps, 0           -0.9 ps, -0.9 ps
   Repair, hold SS and FF  16.6, 0.4 ps         15.9, 5.0 ps
   Cells after repair      69,658               69,477
   ======================  ===================  ===================

Global routing had no overflow. The repair ended 4.2 ps short of run 14
in setup, with one endpoint under zero, and 4.6 ps better in hold at FF.

3 Detailed route, ECO and final
===============================

Detailed routing ended with no violation. The routed layout gave WNS
-5.2 ps at SS before the ECO (``eco.rpt``); ten SLVT swaps brought it to
+8.1 ps, and 296 hold buffers took the FF hold from -2.9 to +10.0 ps on the
flow's estimate. The final database (``final.rpt``, flow's mode, SPEF of
the final extraction): WNS +4.6 ps at SS, TNS 0, hold +27.6 ps at SS and
+5.2 ps at FF, 69,773 cells, 10,369.1 um2 of cell area, no router
violation.

.. table:: Sign-off on run 18 (``build/signoff/ted/report.json``)

   ============================  ==========================================
   Item                          Figure
   ============================  ==========================================
   Verdict                       FAIL: 27 passed; slack and clocks failed
   Setup, SS / TT / FF           +4.6 / +213.3 / +269.2 ps (func)
   Hold, SS / TT / FF            +0.04 / -2.9 / -6.7 ps (func and shift)
   Port skew at SS               53.6 ps against 47.05 ps, 1 of 560
   Clock slew at TT              32.3 ps against 60 ps
   Electrical                    passed, ``scan_en`` and ``scan_mode``
                                 buffered; worst slew 0.2965 ns at SS
   IR drop, VDD / VSS            14.3 mV (2.05%) / 8.8 mV (1.26%)
   Cells, area, utilization      69,773, 10,369.1 um2, 61.4%
   Wire, vias                    511,523 um, 743,055
   DRC, LVS                      0 violations, passed
   ============================  ==========================================

.. table:: Project checks of run 18 (``make signoff``)

   ======================  ========  ==========================================
   Step                    Result    Detail
   ======================  ========  ==========================================
   scan-shift, fault       passed    the fault case fails 2 of 9 chains
   targets                 failed    balanced spread 99.6 ps, ``_92181_``
                                     21.9 ps off its plan
   targets-fault           passed
   power                   failed    the VCD reader stopped on the bench's
                                     real variables (section 4)
   power-fault             failed    as power
   views                   failed    shift SDC without ``scan_en``;
                                     ``apb_prdata[7]`` model 4.01 ps early
                                     at SS against 4.0 ps, in both modes
   views-fault             passed
   four-state, floorplan   passed    each with its fault case
   command                 failed    sign-off FAIL, as above
   ======================  ========  ==========================================

The target check on the routed database gave a mean register arrival of
455.7 ps at SS; the balanced group spread from 397.2 to 496.8 ps, and the
SRAM branches came between -25.4 and +16.2 ps of the mean (``u_mem_ax``
-2.7 ps, against +41.9 ps on the clock stage's estimate).

4 Misses and their causes
=========================

- Hold from ``scan_in[1]`` to the first flop of its chain
  (``capture_data[358]_reg/SI``): -6.7 ps at FF and -2.9 ps at TT, and
  from ``sp_data[30]``, ``sp_data[504]`` and ``sp_data[54]`` to their
  capture registers: -3.7, -1.7 and -1.1 ps at FF (-0.8 ps at TT for
  ``sp_data[30]``), four endpoints at FF and two at TT in all. The
  core port delays refer to the register nearest the mean clock arrival.
  Sign-off picks it in a session of one corner and chose
  ``u_fetch.b_x[78]_reg``, 18.6 ps ahead of the mean at FF; the flow, with
  two corners loaded, chose one 17.4 ps later at FF, and so saw the path
  with 5 ps to spare. The flow's mode now adds a second input arrival
  25 ps ahead of the reference on the core inputs (run 22).
- Port skew of ``det_im[35]_reg``, 53.6 ps after the mean at SS: the last
  flop of a scan chain, on its way to ``scan_out``, under ``u_det``'s gate,
  which has gates below it. The port-gate move knew neither the scan
  ports nor such gates; it now knows both (run 22).
- The power check's three analyses stopped in ``read_vcd`` on a ``stoll``
  exception at the bench's real variables, a known fault of this OpenSTA
  version. The check now reads a copy of each dump without real value
  changes; on this layout it then passed: idle 2.4% and tracking 6.5% of
  full load (36.94 mW standard-cell power at TT).
- The hand-off shift SDC held the 9,592 SE pins, as the block's own SDC
  does, and not ``scan_en``; it now states the mode at the port.
- ``apb_prdata[7]``'s clock-to-output in the Liberty model lay 4.01 ps
  under the flat figure at SS, against a tolerance of 4.0 ps for the wire
  that the model writer leaves out. A trial of the check that measured each
  output net's wire from its driver gave 1.31 ps for this port, so the wire
  is not the whole cause; the linear reading of the model's output table
  at the 5 fF load is the likely rest, not confirmed. The check and its
  tolerance were left as they are.

Runs 19 to 21 were stopped in their clock stage as these causes were
found, and gave no figure.

