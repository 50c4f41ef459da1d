=====================================================
Run 11: useful skew, split leaf nets, buffered ECO
=====================================================

1 Run
=====

Run 11 is the first ``make signoff RECORD=--record`` from a clean clone,
with an empty build folder. It started at commit 88beb91 and took in the
later commits before the stage that each of them changes: the useful-skew
step (025e5ab) before the clock stage, and the ECO and final changes
(d4c6462 to 0b6733a) before the ECO stage. The ECO stage of commit 298dc9d
stopped at its first lines, because ``flow/routed_margins.tcl`` had not
been committed, and make resumed at that stage once 0b6733a added it.
Since every stage is stamped by the content of its inputs and the thread
count is fixed, the result is taken to be that of a clean run of commit
0b6733a, which has not been repeated. The flow ran on 8 threads.

The RTL differs from run 10 in one unit: each accumulator entry has its own
generate block (commit 917bd59), so that its registers keep their names.

2 Clock stage
=============

The tree was built and balanced as in run 10. Twelve leaf nets whose
registers spanned more than 40 um were split between their buffer and a
copy of it. After the first setup repair (WNS -75.6 ps at SS), the
useful-skew step moved the fetch's lane gate up the tree by three buffers
and delayed two gates, and the second repair then closed setup.

::

   useful skew: 635 registers on port paths stay
   skew u_fetch.u_lane_gate.u_icg   266 registers earlier by  22.7 ps: capture  20.4 launch -51.5 ps
   skew u_fetch.u_lane_gate.u_icg   266 registers earlier by  32.2 ps: capture  21.8 launch -17.1 ps
   skew u_fetch.u_lane_gate.u_icg   266 registers earlier by  50.4 ps: capture  22.0 launch  42.6 ps
   skew _92178_                      76 registers 1 buffers later: capture  -0.9 launch   1.5 ps
   skew u_ctrl.u_status_gate.u_icg   92 registers 4 buffers later: capture -11.7 launch  57.2 ps

The hold repair after the tree, with 20 ps more hold asked at the SRAM
clock pins, added 4,994 buffers (3,385 in run 10). The SRAM clocks of the
two upper SRAMs came 46 and 32 ps after the register mean even with the
fewest buffers, which the SRAM inputs' hold pays for.

.. table:: Clock stage, SS, estimated parasitics

   ==============================  ==========  ==========
   Figure                          Run 10      Run 11
   ==============================  ==========  ==========
   WNS after repair (ps)           -40.7       +9.4
   TNS after repair (ps)           -3,750      0
   Hold SS, FF (ps)                9.1, 4.0    7.5, 4.2
   Hold buffers                    3,385       4,994
   Earliest, mean, latest (ps)     481, 528,   467, 543,
                                   558         610
   Cells (no taps)                 68,004      69,916
   ==============================  ==========  ==========

3 Routing and ECO
=================

The ECO stage was tried first on run 10's routed database. With 599 hold
buffers, an incremental detailed route stopped in its third pass with
DRT-1231 (a pin without an access point) on a net that had kept its wires.
Removing every signal wire and routing again on the updated guides ended
with no marker in 53 minutes. The trial's final report gave WNS -43.7 ps
(run 10's skew) and hold at FF of -6.7 ps with 20 ps extra asked at the
SRAM clock pins, 12 ps less than the ECO's estimate, so the stages after
routing keep 15 ps of that extra.

Global routing and its repair took 14 minutes and ended at WNS +0.9 ps and
TNS 0 at SS, with hold at FF -2.8 ps against the flow's margins, and 223
cells added. Detailed routing ended with no marker after 1 h 13 min
(527,258 um of wire, 760,347 vias).

On the routed parasitics no setup path failed, and the ECO stage swapped 11
cells for hold. Its buffer repair then inserted 351 hold buffers against a
10 ps margin, with 15 ps more asked at the SRAM clock pins, and the whole
design was routed again on the updated guides.
The ECO's full reroute ended with no router marker after 28 passes (1 h 26
min, against 1 h 13 min for the first detailed route, which shared the
machine with a trial). The final stage then read, in the flow's mode with extracted
parasitics, WNS +14.7 ps and TNS 0 at SS, and hold +21.8 ps at SS and
+8.8 ps at FF against the flow's margins (``final.rpt``).

.. table:: Timing after routing, SS for setup (flow's mode)

   ===================  ==========  ==========  ===========  ===========
   Step                 WNS (ps)    TNS (ps)    Hold SS      Hold FF
   ===================  ==========  ==========  ===========  ===========
   Global route repair  +0.9        0           11.7 ps      -2.8 ps
   Detailed route       +10.3       0           -4.7 ps      -15.3 ps
   ECO buffers (est.)   +10.3       0           21.0 ps      10.0 ps
   Final, extracted     +14.7       0           21.8 ps      8.8 ps
   ===================  ==========  ==========  ===========  ===========

4 Sign-off
==========

The whole run (``signoff run signoff/ted.toml -j 8 --record``, started by
``make signoff``) ended::

   SIGNOFF FAIL ted (not signed off): 23 passed; failed: rtl, drc, slack; open: clocks, electrical

rtl, drc and slack failed only on their rows in ``signoff/pending``, which
had nothing left to hold ("nothing fails under the pending row"). Every
slack is positive in both modes at every corner: setup +14.7 ps at SS
(``g_lane[1].u_lane.yx_im[15]_reg``), hold +0.5 ps at FF
(``capture_data[343]_reg``). The rtl check found no differing or unmatched
register, and 670 of 29,899 compare points rest on random runs. The deck
found no violation outside the rules that stock blocks break too. Those
three rows are removed. A run of the five checks concerned against the new
list (``--only slack,rtl,drc,clocks,electrical``, same layout) then ended::

   SIGNOFF PARTIAL ted (not signed off): 3 passed; open: clocks, electrical

.. table:: Sign-off figures

   ============================  ==============  ==============
   Figure                        Run 10          Run 11
   ============================  ==============  ==============
   Setup slack, SS               -47.4 ps        +14.7 ps
   Hold slack, FF                -15.6 ps        +0.5 ps
   Clock slew, TT                71.0 ps         142.8 ps
   Port skew, SS                 50.8 ps         52.8 ps
   Register spread, SS           82.5 ps         132.0 ps
   Placed cells                  68,408          70,490
   Utilisation                   61.1%           61.7%
   Wire length                   494,149 um      527,615 um
   Power (workload, TT)          50.5 mW         51.7 mW
   Static IR drop                0.89%           1.01%
   drc markers judged            2               0
   ============================  ==============  ==============

5 Causes and fixes still open
=============================

The clock slew and most of the port skew come from one leaf net of the
first capture gate (``clknet_3_7__leaf_u_capture.g_capture[0]...``). Its
eleven registers span 24 by 55 um in the final layout and its wire runs on
M2 and M3, so the capture registers on it see 142.8 ps of slew at TT and
arrive up to 49 ps after the mean. The split of long leaf nets ran before
the hold repair, whose legalization may move a cell 1,000 sites and 200
rows to find room at the SRAM inputs, and this net was not among the
twelve split. That the legalization spread its registers is the likely
cause, but the registers' positions before it were not compared. The next run needs the split after that legalization, or the
flops held in place during it, and the clock leaf nets kept on M4 and
above.

The register spread of 132 ps against the 80 ps budget is the useful-skew
moves of section 8.6 (the fetch's lane gate 105 ps earlier, the status
gate four buffers later). One pin misses the slew limit at SS by 3 ps
(0.323 ns against 0.32 ns) after the ECO's reroute. The placed count,
70,490, stays over the 50,000 of the specification.

6 Project checks
================

``make signoff`` ran the project's checks after the sign-off command, each
with its fault case, and ended ``signoff: 9 passed, 2 failed``. The two
failures are the sign-off command's verdict and the target check's spread.

.. table:: Project checks on run 11

   =====================  ==============================================  ======
   Check                  Figure                                          Result
   =====================  ==============================================  ======
   Scan shift             nine chains, 1,181 or 1,182 flops on clk and    pass
                          137 on pclk
   Power ratios, TT       idle 2.6%, tracking 6.7% of the workload        pass
   Targets                99.3% of flops gated, SLVT 19.9%, mean          fail
                          insertion 507.2 ps at SS, SRAM clocks within
                          20.5 ps of the register mean, spread 132.0 ps
   Four-state run         no control output unknown after reset           pass
   Floorplan              placed database of run 11                       pass
   =====================  ==============================================  ======

Every fault case failed as it must, and each named its fault.
