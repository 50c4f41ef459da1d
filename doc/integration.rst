====================================
Amblygonite-TED integration notes
====================================

1 Block
=======

1.1 Outline and layers
----------------------

``ted`` is a flat ASAP7 hard macro with four ``fakeram7_64x256`` SRAMs inside.
Its outline in run 11 is 141.156 um wide and 197.64 um high, a rectangle with
height 1.4 times width, as the Amblygonite-TED specification, section 10.1,
derives it. Signals use M1 to M7, and the supply straps use M8 and M9.
``LANES`` is fixed in the hardened block, and software reads it from the ID
register.

1.2 Pins
--------

The signal pins lie on the west, east and south edges, and the north edge
carries only supply strap ends. The next table gives the pins of run 11's
final database, grouped by bus and edge. Positions are pin centres along the
edge, measured from the south-west corner of the outline, so they are y on
the west and east edges and x on the south edge.

.. table:: Signal pins, run 11

   ================================================  ====  =====  =====  ====  =========  =========
   Ports                                             Dir.  Edge   Layer  Pins  From (um)  To (um)
   ================================================  ====  =====  =====  ====  =========  =========
   ``sp_valid``, ``sp_first``                        in    West   M4     2     1.260      1.644
   ``sp_data[265:0]``                                in    West   M4     266   2.028      102.828
   ``sp_data[511:266]``                              in    West   M6     246   103.184    196.368
   ``tp_phase[23:0]``, ``tp_valid``                  out   East   M4     25    97.692     99.996
   ``apb_pwdata``, the 13 unread bits                in    South  M5     13    0.732      1.884
   ``apb_paddr[11:0]``                               in    South  M5     12    59.868     66.492
   ``presetn``, ``pclk``                             in    South  M5     2     59.964     60.060
   ``apb_psel``, ``apb_penable``, ``apb_pwrite``     in    South  M5     3     60.156     65.436
   ``apb_pwdata``, the other 19 bits                 in    South  M5     19    60.252     61.980
   ``apb_pready``, ``apb_pslverr``                   out   South  M5     2     62.076     62.268
   ``apb_prdata[31:0]``                              out   South  M5     32    62.364     65.340
   ``clk``, ``rst_n``                                in    South  M5     2     70.572     70.620
   ``scan_out[8:0]``                                 out   South  M5     9     74.652     75.420
   ``scan_mode``, ``scan_en``                        in    South  M5     2     75.516     75.612
   ``scan_in[8:0]``                                  in    South  M5     9     75.708     76.476
   ================================================  ====  =====  =====  ====  =========  =========

Each pin reaches 0.084 um into the outline and is as wide as its layer's
wire (0.024 um on M4 and M5, 0.032 um on M6). The ``clk`` pin reaches 0.192
um. The west pins stand at a pitch of 0.384 um, with a few steps of 0.320 um
and 0.336 um, and the east and south pins at 0.096 um, on every second
track, except ``rst_n``, which stands on the track next to ``clk``. The spectrum bus is in bit order from the south. The other buses are in the order
that the pin placer chose, which the LEF abstract gives.

The 13 bits of ``apb_pwdata`` that no register reads (bits 7, 13 to 15 and 23
to 31) were placed at the south-west corner, about 58 um west of the other
APB pins. They have no load inside the block.

1.3 Keep-outs
-------------

The LEF abstract of run 11 obstructs M1 to M9 over the whole outline, so the
chip routes no signal and runs no strap over the block, and places nothing
inside it. The chip's supply meets the block only at the strap ends on the
die edge (section 5.2). The VDD and VSS pin shapes of the abstract cover each
M8 and M9 strap over its whole length, so a grid tool will offer the straps
as connection points inside the outline. They must be connected at their ends
only.

Each signal pin is reached on its own layer from outside the edge. The chip
must keep its own blockages, macros and same-layer straps out of the tracks
in front of the pins: M4 and M6 along the west edge, M4 along the east edge
between 97.6 um and 100.1 um, and M5 along the south edge between 0.6 um and
2.0 um and between 59.8 um and 76.6 um. The 25 ``tp_*`` pins take every
second M4 track over 2.3 um, so the chip must fan them out.

2 Clocks and resets
===================

2.1 Clocks
----------

The block takes two asynchronous clocks at its ports and has a clock tree
behind each. The next table gives them.

.. table:: Clocks at the boundary

   ========  ===================  =========  =========================
   Clock     ``func``             ``shift``  Source
   ========  ===================  =========  =========================
   ``clk``   941 ps (1.0625 GHz)  10 ns      Core clock of the DSP
   ``pclk``  10 ns                10 ns      APB clock of the host
   ========  ===================  =========  =========================

No clock is divided or generated inside, and no clock leaves the block. The
crossings between the two clocks are inside the block. The chip needs no
constraint between them beyond declaring them asynchronous.

2.2 Clock latency
-----------------

The next table gives the clock arrival at the block's register clock pins in
run 11, counted from the clock port. The target check measured it on the final
database with extracted parasitics at SS (0.63 V, 100 C) and FF (0.77 V, 0 C).
The mean is the figure that the port budgets count from (section 3).

.. table:: Register clock arrival, run 11

   ========  ======  =========  ==========  =========  ==========  =========
   Clock     Corner  Registers  Earliest    Mean       Latest      Range
   ========  ======  =========  ==========  =========  ==========  =========
   ``clk``   SS      9,455      429.1 ps    507.2 ps   561.1 ps    132.0 ps
   ``clk``   FF      9,455      253.3 ps    300.5 ps   350.7 ps    97.3 ps
   ``pclk``  SS      137        154.5 ps    163.0 ps   167.5 ps    13.0 ps
   ``pclk``  FF      137        90.1 ps     95.2 ps    98.7 ps     8.6 ps
   ========  ======  =========  ==========  =========  ==========  =========

The range of ``clk`` holds the planned offsets of the groups that the clock
stage moved for useful skew (Amblygonite-TED specification, sections 8.5 and
8.6). The four SRAM clock pins arrive within 20.5 ps of the ``clk`` mean at SS
and within 29.0 ps at FF. The sign-off of run 11 gives means of 375.2 ps
(``clk``) and 119.6 ps (``pclk``) at TT.

2.3 Resets and modes
--------------------

``rst_n`` and ``presetn`` are asynchronous, active low and synchronized
inside. Each must be held low for at least 3 ``pclk`` periods (30 ns), and
they may be released in any order. After ``rst_n`` the detector is disabled
until software commits a configuration with the enable bit set. A reset of
one domain alone is allowed at any time, and its effect is given in the
Amblygonite-TED specification, section 6.3.

The flops take synchronous resets (Amblygonite-TED specification, section
6.3), so both clocks must run while a reset is low. The chip brings the block
up in mode ``func`` as follows.

1. ``scan_en`` and ``scan_mode`` are tied low, and ``clk`` and ``pclk`` run.
2. ``rst_n`` and ``presetn`` are held low for at least 30 ns and released in
   any order.
3. Software reads STATUS until the read completes without ``apb_pslverr``,
   which shows that the core is out of reset (Amblygonite-TED interface,
   section 4.2). CORE_RESET then reads 1 if ``rst_n`` rose after
   ``presetn``, and a write of 1 clears it (Amblygonite-TED interface,
   section 5.4).
4. Software writes WINDOW, GAIN and CTRL with the enable bit set, and then
   COMMIT. Bursts are accepted from the first ``sp_first`` after the core has
   taken the commit (Amblygonite-TED interface, section 5.3).

The modes and their settings of ``scan_en`` and ``scan_mode`` are given in the
Amblygonite-TED specification, section 6.2. Both controls are held constant
in every mode of the constraints, so no path from them is timed. The chip
must change them only while both clocks are stopped.

3 Port budgets
==============

The port budgets in the Amblygonite-TED interface, section 9, are counted from
the mean clock arrival at the block's registers, not from the clock port. The
constraints take each input and output delay against its clock at a register
clock pin at the mean, at every corner. In run 11 that edge reaches the
registers 507.2 ps after the ``clk`` port at SS and 300.5 ps after it at FF.
An input with a budget of 375 ps must therefore be valid at its pin 375 ps
after the mean edge, and it may change no earlier than that edge, since its
minimum delay is 0. An output budget of 470 ps leaves the block the period
less 470 ps from the mean edge. The chip clocks the logic at the far end of
each port from a tree balanced to the same mean, or takes the difference from
its own budget.

The mean stands for every register on a port path only if each lies close to
it. The sign-off holds them within 5% of the period of the mean (47.1 ps for
``clk`` in mode ``func``) at every corner, and run 11 misses this on 12 of
560 registers (section 7.1).

``rst_n`` and ``presetn`` carry no budget against a clock. Each enters a
two-flop synchronizer, so each path from them is bounded by one period of its
clock without clock latency (941 ps from ``rst_n``, 10 ns from ``presetn``)
and has no hold check.

The Liberty models carry the insertion delay of the block's trees in their
arcs, and the chip times the boundary with them. ``make views`` writes them
at the slow, typical and fast corners, each in a session of its own, with the
LEF abstract, the SDC and the GDS.

The next table gives the worst slack of each group of ports in run 11, timed
on the final database and its extracted parasitics in mode ``func``, each
corner in a session of its own, with the SDC's uncertainty and derates.

.. table:: Worst port slack in mode func, run 11

   ======================  ==========  ==========  ==========  ==========
   Ports                   Setup, SS   Hold, SS    Setup, FF   Hold, FF
   ======================  ==========  ==========  ==========  ==========
   ``sp_*`` in             +74.4 ps    +23.4 ps    +249.9 ps   +0.5 ps
   ``tp_*`` out            +150.3 ps   +117.4 ps   +277.5 ps   +57.2 ps
   ``apb_*`` in            +37.9 ps    +60.2 ps    +351.1 ps   +22.5 ps
   ``apb_*`` out           +37.9 ps    +165.3 ps   +351.1 ps   +81.5 ps
   ``scan_in``             +205.9 ps   +10.8 ps    +345.6 ps   +3.3 ps
   ``scan_out``            +260.4 ps   +113.8 ps   +374.1 ps   +59.0 ps
   ``rst_n``, ``presetn``  +349.1 ps               +592.0 ps
   ======================  ==========  ==========  ==========  ==========

The figures of ``rst_n`` and ``presetn`` are against their bound of one
period.

The hold of ``sp_data`` at FF (+0.5 ps, ``sp_data[343]`` into
``capture_data[343]_reg``) is also the block's worst hold slack in run 11, so
the spectrum bus has no hold margin beyond its budget. One path crosses the
block without a register, from ``apb_paddr`` through the read data select to
``apb_prdata``. It takes 662 ps between the pins at SS and is timed against
both APB budgets in one ``pclk`` period, with +37.9 ps of slack. In mode
``shift`` every port path has positive slack, the least being +37.9 ps of
setup on the same APB path and +27.6 ps of hold at FF on ``scan_in[4]``.
These ``shift`` figures were taken with the SDC of run 11, which held
``scan_en`` at 1 at the port. OpenSTA then disables each clock gate's
rising arc, so only the registers outside the gates (68 of 9,596) were
clocked there, and the figures cover only those. The SDC now holds the
scan flops' SE pins at 1 instead, and the figures are to be taken again.

4 Scan
======

Scan has nine chains, eight on ``clk`` (``scan_in[7:0]``, ``scan_out[7:0]``)
and one on ``pclk`` (``scan_in[8]``, ``scan_out[8]``), as the
Amblygonite-TED interface, section 7, gives them. In mode ``shift`` both
``scan_en`` and ``scan_mode`` are high and both clocks run at 100 MHz. With
``scan_mode`` high the port resets reach the flops directly, and the tester
controls them. In mode ``func`` the chip ties ``scan_en`` and ``scan_mode``
low. The scan port budgets are given in the Amblygonite-TED interface,
section 9.

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. The next table gives
the chains of run 11 from the stitching report of the build
(``scan_chains.rpt``), which also lists the flops of each chain in order
from scan in. The wire is the length of the scan connections.

.. table:: Scan chains, run 11

   =====  ========  =====  ==========
   Chain  Clock     Flops  Wire (um)
   =====  ========  =====  ==========
   0      ``clk``   1,182  4,912.7
   1      ``clk``   1,182  4,217.8
   2      ``clk``   1,182  4,196.1
   3      ``clk``   1,182  5,035.6
   4      ``clk``   1,181  5,590.9
   5      ``clk``   1,182  5,117.8
   6      ``clk``   1,182  3,813.9
   7      ``clk``   1,182  4,492.1
   8      ``pclk``  137    413.6
   =====  ========  =====  ==========

The 9,592 flops of the block are all on a chain. A full load of the longest
chain takes 1,182 shift cycles, 11.82 us at 100 MHz. ``SDFHx1`` has only a QN
output, so each chain inverts its data once for each flop, and a chain of
1,182 flops passes its data through unchanged while chains 4 and 8 invert
it. The scan shift check of run 11 shifted a pattern through all nine chains
of the final netlist and passed.

5 Supply
========

5.1 Grid
--------

The supply nets are VDD and VSS. The next table gives the grid of run 11's
final database. Each rail has one strap of each mesh layer in every 7.2 um,
so the M8 and M9 straps of the two rails cover 44% of each layer.

.. table:: Power grid, run 11

   =====  ==========  ========  ==========  ====================  =====================================
   Layer  Direction   Width     Pitch       Straps (VDD, VSS)     Use
   =====  ==========  ========  ==========  ====================  =====================================
   M1     Horizontal  0.018 um  0.54 um     362, 363              Followpins
   M2     Horizontal  0.018 um  0.54 um     362, 363              Followpins over M1
   M7     Vertical    0.288 um  7.2 um      19, 20                Landing of the via stacks from M2
                                                                  and from the SRAMs' M4 pins
   M8     Horizontal  1.6 um    7.2 um      27, 28                Mesh, pins at the west and east ends
   M9     Vertical    1.6 um    7.2 um      19, 20                Mesh, pins at the north and south ends
   =====  ==========  ========  ==========  ====================  =====================================

The M7 straps lie under the M9 straps of the same rail, and the stacks from
the followpins are two cuts wide, so they block little of M3 to M7. Each
SRAM's M4 supply pins join the M7 straps above it.

5.2 Connection
--------------

The block's supply pins are its M8 straps (horizontal) and M9 straps
(vertical). The chip grid must feed them at their ends on the die edge, M9 at
the north and south edges and M8 at the west and east edges. The chip must not
strap over the block, since the block uses M8 and M9 itself. Counted from the
block's origin, the strap centres lie at the positions of the next table.

.. table:: Strap ends on the die edge, run 11

   =====  ============  ====  ==================  ==================
   Layer  Edges         Rail  First centre        Last centre
   =====  ============  ====  ==================  ==================
   M8     West, east    VSS   y = 2.08 um         y = 196.48 um
   M8     West, east    VDD   y = 5.68 um         y = 192.88 um
   M9     North, south  VSS   x = 2.08 um         x = 138.88 um
   M9     North, south  VDD   x = 5.68 um         x = 135.28 um
   =====  ============  ====  ==================  ==================

Each end is a pin shape 1.6 um wide and 0.04 um deep, and the straps of each
rail follow at a pitch of 7.2 um.

5.3 IR drop and current
-----------------------

The block holds its static IR drop to 3% of the supply on each rail, measured
from the strap ends, with 4 mW for each active SRAM (Amblygonite-TED
specification, section 11). The drop of the chip grid up to the strap ends
adds to it and must be budgeted by the chip. The next table gives the static
drop that the sign-off of run 11 reported at 0.7 V. It was taken with the
power of the workload run, 51.7 mW in all, of which the four SRAMs draw 23.7
mW, about 5.9 mW each and so more than the 4 mW of the specification.

.. table:: Static IR drop, run 11

   ====  ========  =======  =====  ===================================
   Rail  Drop      Share    Limit  Worst instance (x, y in um)
   ====  ========  =======  =====  ===================================
   VDD   7.06 mV   1.01%    3%     ``hold28816`` (36.747, 120.69)
   VSS   4.34 mV   0.62%    3%     ``delaybuf_84_clk`` (25.974, 101.52)
   ====  ========  =======  =====  ===================================

These figures are not the drop from the strap ends. The sign-off took each
rail as ideal on all its M9 pin shapes (57 for VDD, 60 for VSS), and in the
final database these are the M9 straps over their whole length together with
their end shapes. The drop along the M9 straps is therefore left out, the M8
ends carry no current in that analysis, and the drop with the feed at the
strap ends has not been measured.

The workload run (one spectrum every 16 cycles) gives 51.7 mW at TT in the
sign-off of run 11, 0.7 mW of it leakage, so the block draws about 74 mA at
full load. The figure is an estimate, because its activity comes from a run
without cell delays, which leaves glitch power out, and the SRAM's power
rests on its typical-only view.

6 Hand-off views
================

The Makefile is to build the hand-off views from a clean checkout into
``build/ted/``. The flow reaches the clock tree so far, so only the SDC exists
as a hand-off file. The next table lists the views and their planned files.

.. table:: Hand-off views

   ================  ============  ==========================================
   View              Corners       File
   ================  ============  ==========================================
   GDS                             ``build/ted/final.gds`` (not built yet)
   LEF                             ``build/ted/ted.lef`` (not built yet)
   Liberty           SS, FF        ``build/ted/ted_SS.lib``,
                                   ``build/ted/ted_FF.lib`` (not built yet)
   Netlist                         ``build/ted/final.v`` (not built yet)
   SPEF              SS, FF        ``build/ted/ted_SS.spef``,
                                   ``build/ted/ted_FF.spef`` (not built yet)
   SDC               func, shift   ``constraints/ted.sdc``
   ================  ============  ==========================================

The SDC is one file for both modes, selected by the environment variable
``SIGNOFF_MODE`` (``func`` or ``shift``). Each Liberty view is to be written
in a session that loads one corner only, from an SDC without a driving cell
on the clock ports, so that the arcs of one corner do not take the
clock-to-output of another.

7 Status
========

The block is signed off when the sign-off command gives SIGNOFF PASS on the
routed design and the project's checks pass. Open items stand in
``signoff/pending`` with their figures, and the results are recorded in
runs/. Run 11 is not signed off. Its layout is taken to be that of a clean
run of commit 0b6733a, which has not been repeated from that one commit. The
closure run will replace every figure of this note that names run 11.
``make integration-figures`` measures the pins, the strap ends and the port
slack again on the final database and SPEF, each corner and mode in a
session of its own, and rebuilds no stage.

7.1 Open misses
---------------

The next table gives what stayed open after run 11, with the effect of each
at the boundary.

.. table:: Open misses, run 11

   ==============================  ===================  ============  ==============================================
   Figure                          Run 11               Limit         At the boundary
   ==============================  ===================  ============  ==============================================
   Clock slew at TT                142.8 ps on 19       60 ps         Capture registers of ``sp_data`` clocked
                                   capture register                   late and with a slow edge
                                   clock pins
   Port skew against the mean      52.8 ps at SS on     47.1 ps       The ports of those registers still meet
                                   12 of 560 port                     their budgets (section 3)
                                   registers (11 at TT
                                   and FF)
   Slew at SS, both modes          0.323 ns on one pin  0.32 ns       None, an internal pin
                                   (``place22815/A``)
   Balanced group spread, SS       100.0 ps             80 ps         None, the port budgets count from the mean
   Placed cells                    70,490               about 50,000  None
   ==============================  ===================  ============  ==============================================

Most of the clock slew and port skew come from one leaf net of the first
capture gate. Its eleven registers span 24 by 55 um, and its wire runs on M2
and M3. The hold repair's legalization, which may move a cell far to find
room at the SRAM inputs, is the likely cause, but this is not confirmed. The
spread of all ``clk`` registers at SS is 132.0 ps, which holds the planned
offsets of the useful-skew groups, and the spread budget of the
Amblygonite-TED specification, section 8.5, applies within each group. The
placed count is over the specification's figure at the smallest legal
``LANES``.

7.2 Weaknesses
--------------

The next items are known limits of the figures in this note and in the
Amblygonite-TED power report.

* The static IR drop was not measured with the feed at the strap ends
  (section 5.3).
* The spectrum bus has +0.5 ps of hold slack at FF, and the path from
  ``apb_paddr`` to ``apb_prdata`` +37.9 ps of setup slack at SS (section 3).
* The power figures come from bench activity without cell delays, so glitch
  power is left out. The switching power of deep logic, the lane multipliers
  above all, is understated by an unknown amount, so the absolute figures are
  low and the idle and tracking ratios, if anything, high.
* The power check cuts each bench run when its window closes, so the bench's
  end-of-run checks do not run there.
* The power analysis extracts its own parasitics from the final database,
  while the clock gate enable checks read the flow's SPEF, both with the same
  extraction rules.
* The ratios of the power report leave out the SRAMs, and every figure that
  rests on the SRAM's typical-only view (read paths, SRAM hold buffers, SRAM
  power) is an estimate.
* The tightest clock gate enable has +37.9 ps of setup at SS (``_92173_``,
  17 cells from ``slot_select[1]_reg``).
* The scan shift check tests each chain's length and inversion, not the
  order of its flops, and it shifts both clocks in phase.
