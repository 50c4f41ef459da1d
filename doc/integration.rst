====================================
Amblygonite-TED integration notes
====================================

1 Block
=======

1.1 Outline and layers
----------------------

``ted`` is the timing error detector of a 68 GBd coherent optical DSP, built
as a flat ASAP7 hard macro with four ``fakeram7_64x256`` SRAMs inside. It
runs on a core clock of 941 ps (``clk``) and an APB clock of 10 ns
(``pclk``). ``LANES`` is 4 in the hardened block, and software reads it from
the ID register.

This note describes release 2.0, a new full-layer layout of release 1.2's
function. The loop freeze, which release 1.2 added as an ECO on release
1.1's routed database, is now part of the RTL, and the ID.VERSION bits come
from tie cells instantiated in the RTL (section 8.2). Software sees the
registers of release 1.2, with ID reading 0x7ED00204 at four lanes, CTRL[1]
FREEZE and STATUS[3] FREEZE (Amblygonite-TED interface, section 5).

Release 2.0 is built in release 1.2's footprint, which fixes the outline,
rows, SRAM places and signal pins. Its abstract equals release 1.2's byte
for byte, so the pins, keep-outs and strap ends are unchanged. The
placement, clock tree and routing are new. The layout has 65,661 placed
cells (64,578 in release 1.2), of which 756 are spare cells for metal-only
fixes (section 8).

The measured figures of this note come from run 36, the release 2.0 run, a
clean build of commit d6739fe from an empty build folder, and from its final
layout, extracted parasitics, sign-off and hand-off views. Where a figure of
release 1.2 (run 34, commit e4b1df7) differs, the text gives it beside that
of release 2.0.

The outline is 141.156 um wide and 197.64 um high, a rectangle with height
1.4 times width (Amblygonite-TED specification, section 10.1), with its
origin at the south-west corner. Signals use M1 to M7. The supply grid uses
M1, M2 and M7 inside the block and M8 and M9 for its mesh, which carries the
block's supply pins (section 5).

1.2 Pins
--------

The block has 644 signal pins on the west, east and south edges. The north
edge carries only supply strap ends. The next table gives the signal pins of
the abstract, grouped by bus and edge. Positions are pin centres along the
edge, measured from the south-west corner, so they are y on the west and
east edges and x on the south edge.

.. table:: Signal pins, run 36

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
wire (0.024 um on M4 and M5, 0.032 um on M6). The ``clk`` pin reaches
0.192 um. The west pins stand at a pitch of 0.384 um, with a few steps of
0.320 um and 0.336 um. The east and south pins stand at 0.096 um, on every
second track, except ``rst_n``, which stands on the track next to ``clk``.
The spectrum bus is in bit order from the south. The APB pins are
interleaved between 59.868 um and 66.492 um, and the other buses are in the
order that the pin placer chose, which the abstract gives pin by pin.

The 13 bits of ``apb_pwdata`` that no register reads (bits 7, 13 to 15 and
23 to 31) lie at the south-west corner, about 58 um west of the other APB
pins. They have no load inside the block.

1.3 Keep-outs
-------------

The abstract obstructs M1 to M7 over the whole outline, so the chip routes
no signal on these layers over the block and places nothing inside it. On M8
and M9 the abstract gives the block's straps as VDD and VSS pin shapes over
their whole length and leaves the 2.0 um gaps between them open. The block
has no other shape on M8 and M9. A grid tool will therefore offer the
straps as connection points inside the outline, but the straps must be
connected at their ends on the die edge only (section 5.2).

Each signal pin is reached on its own layer from outside the edge. The chip
must keep its blockages, macros and same-layer straps out of the tracks
in front of the pins, which are M4 and M6 along the whole west edge, M4
along the east edge between 97.6 um and 100.1 um, and M5 along the south
edge between 0.6 um and 2.0 um and between 59.8 um and 76.6 um. The 25
``tp_*`` pins take every second M4 track over 2.3 um, so the chip must fan
them out.

2 Clocks and resets
===================

2.1 Clocks
----------

The block takes two clocks at its ports, asynchronous to each other, and has
a clock tree behind each. The next table gives their periods in each mode and
the input capacitance of the clock pin in the Liberty models.

.. table:: Clocks at the boundary, run 36

   ========  ===================  =========  =======================  ====================
   Clock     ``func``             ``shift``  Pin capacitance, SS, FF  Source
   ========  ===================  =========  =======================  ====================
   ``clk``   941 ps (1.0625 GHz)  10 ns      13.2 fF, 13.7 fF         Core clock of the DSP
   ``pclk``  10 ns                10 ns      10.8 fF, 11.3 fF         APB clock of the host
   ========  ===================  =========  =======================  ====================

In release 1.2 the clock pins had 14.3 fF and 14.7 fF (``clk``) and 8.8 fF
and 9.2 fF (``pclk``). No clock is divided or generated inside, and no clock
leaves the block. The crossings between the two clocks lie inside the block
and are constrained by the block's SDC, and the chip needs no constraint
between them beyond declaring them asynchronous. The uncertainties and
derates are those of the Amblygonite-TED specification, sections 5.6 and
6.1.

2.2 Clock latency
-----------------

The next table gives the clock arrival at the block's register clock pins,
counted from the clock port, on the final database and its extracted
parasitics. Each arrival is midway between the early and the late arrival.
SS is 0.63 V and 100 C, and FF is 0.77 V and 0 C. The mean is the figure
that the port budgets count from (section 3).

.. table:: Register clock arrival, run 36

   ========  ======  =========  ==========  =========  ==========  =========
   Clock     Corner  Registers  Earliest    Mean       Latest      Spread
   ========  ======  =========  ==========  =========  ==========  =========
   ``clk``   SS      9,457      396.0 ps    442.1 ps   481.6 ps    85.6 ps
   ``clk``   FF      9,457      230.7 ps    258.0 ps   290.7 ps    59.9 ps
   ``pclk``  SS      139        147.2 ps    155.6 ps   159.0 ps    11.8 ps
   ``pclk``  FF      139        85.6 ps     90.8 ps    93.4 ps     7.8 ps
   ========  ======  =========  ==========  =========  ==========  =========

Sign-off gives the same means at SS and FF, and 324.3 ps (``clk``) and
114.2 ps (``pclk``) at TT (0.70 V, 25 C), against 319.6 ps and 110.7 ps in
release 1.2. The 108 spare flops have no clock and are not counted.

Release 2.0 replaces release 1.2 in a chip whose clocks were balanced to
release 1.2's register means. Each mean must therefore stay within 10 ps of
release 1.2's at SS and at FF (Amblygonite-TED specification, section 8.5).
The next table compares them.

.. table:: Register means of release 1.2 (run 34) and release 2.0 (run 36)

   ========  ======  ===========  ===========  ========  ======
   Clock     Corner  Release 1.2  Release 2.0  Change    Window
   ========  ======  ===========  ===========  ========  ======
   ``clk``   SS      434.5 ps     442.1 ps     +7.6 ps   10 ps
   ``clk``   FF      254.8 ps     258.0 ps     +3.2 ps   10 ps
   ``pclk``  SS      150.6 ps     155.6 ps     +5.0 ps   10 ps
   ``pclk``  FF      88.3 ps      90.8 ps      +2.5 ps   10 ps
   ========  ======  ===========  ===========  ========  ======

Every mean lies inside its window, and every one is later than release
1.2's. The clock stage's root trim expected each routed mean within 2.5 ps
of release 1.2's and added no trim cell, and the routed tree came out later
than that estimate. A chip that keeps its balance to release 1.2 sees the
block's ``clk`` registers up to 7.6 ps later at SS and 3.2 ps later at FF.
Its paths into the block gain that much setup margin and lose that much
hold margin, and its paths from the block's outputs lose that much setup
margin and gain as much hold margin. The least input hold slack of the
block (+13.6 ps at SS and +11.5 ps at FF, section 3.2) still leaves 6.0 ps
at SS and 8.3 ps at FF when the chip's input changes at the earliest that
its budget allows. On ``pclk`` the shift is at most 5.0 ps against a period
of 10 ns.

The clock stage moved one gate for useful skew, the fetch lane gate
``u_fetch.u_lane_gate.u_icg``, whose registers are planned 32.3 ps ahead of
the balanced mean (25.1 ps in release 1.2, Amblygonite-TED specification,
sections 8.5 and 8.6). Its 266 registers arrive 39.7 ps ahead of the
balanced mean (35.2 ps), 7.4 ps off their planned offset (10.1 ps) and
within the 20 ps allowed. The earliest of them arrive 18.1 ps before the
earliest register of the balanced group (12.9 ps), so the spread of ``clk``
(85.6 ps at SS, 66.2 ps in release 1.2) is wider than that of either group.
The balanced group spreads over 67.5 ps at SS (53.3 ps) and the useful-skew
group over 19.4 ps (17.8 ps), and each meets the 80 ps budget. The four
SRAM clock pins arrive between 24.9 ps and 8.5 ps before the ``clk`` mean
at SS, and between 10.0 ps before and 8.4 ps after it at FF. In release 1.2
they arrived between 23.2 ps before and 9.9 ps after the mean at SS, and
between 6.7 ps before and 8.4 ps after it at FF.

The Liberty models carry each tree as a minimum and a maximum clock tree
path on the clock pin. The next table gives these paths for a rising clock
in both modes.

.. table:: Clock tree paths of the Liberty models, run 36

   ========  ======  ========  ========  ==============================
   Clock     Corner  Minimum   Maximum   Release 1.2, minimum, maximum
   ========  ======  ========  ========  ==============================
   ``clk``   SS      358.6 ps  464.4 ps  357.3 ps, 442.6 ps
   ``clk``   FF      215.1 ps  285.5 ps  214.6 ps, 267.0 ps
   ``pclk``  SS      120.3 ps  139.0 ps  118.7 ps, 136.3 ps
   ``pclk``  FF      75.1 ps   86.3 ps   73.8 ps, 84.1 ps
   ========  ======  ========  ========  ==============================

The chip balances against the register mean, not against these arcs,
because the port budgets count from it.

2.3 Resets and modes
--------------------

``rst_n`` and ``presetn`` are asynchronous, active low and synchronized
inside. Each must be held low for at least 3 ``pclk`` periods (30 ns), and
they may be released in any order. The flops take synchronous resets
(Amblygonite-TED specification, section 6.3), so both clocks must run while
a reset is low. A reset of one domain alone is allowed at any time, and its
effect is given in the Amblygonite-TED specification, section 6.3. The chip
brings the block up in mode ``func`` as follows.

1. ``scan_en`` and ``scan_mode`` are tied low, and ``clk`` and ``pclk`` run.
2. ``rst_n`` and ``presetn`` are held low for at least 30 ns and released in
   any order.
3. Software reads STATUS until the read completes without ``apb_pslverr``,
   which shows that the core is out of reset (Amblygonite-TED interface,
   section 4.2). CORE_RESET then reads 1 if ``rst_n`` rose more than 5
   ``pclk`` cycles after ``presetn``, and either value otherwise. It is
   cleared as the Amblygonite-TED interface, section 5.4, gives.
4. Software writes WINDOW, GAIN and CTRL with the enable bit set, and then
   COMMIT. Bursts are accepted from the first ``sp_first`` after the core has
   taken the commit (Amblygonite-TED interface, section 5.3).

In mode ``func`` both ``scan_en`` and ``scan_mode`` are low, and in mode
``shift`` both are high (Amblygonite-TED specification, section 6.2). Each
control is constant within a mode, and no constraint times a change between
modes, so the chip must change them only while both clocks are stopped.

3 Port budgets
==============

3.1 Reference of the budgets
----------------------------

The port budgets of the Amblygonite-TED interface, section 9, are counted
from the mean clock arrival at the block's registers, not from the clock
port. The SDC takes each input and output delay against its clock at the
clock pin of one reference register, the register whose arrival lies
nearest the mean in the session that reads it. The hand-off SDC of each mode
was written in a session of the slow corner. In release 2.0 it names
``u_cdc.snapshot_core_wait_reg`` for ``clk`` and
``u_apb.snapshot_captured_reg`` for ``pclk``, where release 1.2's named
``u_accum.g_entry[2].tree_sum[1]_reg`` and
``u_apb_reset_sync.stretch[0]_reg``. The next table gives their arrival
against the mean of section 2.2, from the sign-off timing of the final
database with the block's SDC, one corner in each session.

.. table:: Reference registers of the hand-off SDC, run 36

   ========================================  ========  ==========  =========  ==========  =========
   Register                                  Clock     Arrival SS  Mean SS    Arrival FF  Mean FF
   ========================================  ========  ==========  =========  ==========  =========
   ``u_cdc.snapshot_core_wait_reg``          ``clk``   444.4 ps    442.1 ps   262.5 ps    258.0 ps
   ``u_apb.snapshot_captured_reg``           ``pclk``  156.3 ps    155.6 ps   90.2 ps     90.8 ps
   ========================================  ========  ==========  =========  ==========  =========

The ``clk`` reference arrives 2.3 ps after the mean at SS and 4.5 ps after
it at FF, where release 1.2's lay within 2.1 ps of the mean. Timed with the
hand-off SDC, a ``clk`` input therefore shows up to 4.5 ps more hold slack
and as much less setup slack than against the mean, and a ``clk`` output
the reverse. The slack of section 3.2 is counted from the mean.

Sign-off reads the block's SDC in a session of each corner and so chooses
the reference again at each, the same in both modes. For ``clk`` it chose
``g_lane[1].u_lane.xx_im[3]_reg`` at SS, ``u_fetch.b_y[664]_reg`` at TT
and ``hold_phase[17]_reg`` at FF, each within 0.01 ps of the mean of its
corner. For ``pclk`` it chose ``u_apb_reset_sync.stretch[3]_reg`` at SS,
``u_apb.snapshot_captured_reg`` at TT and ``u_apb.copy_ring_max[0]_reg``
at FF, each within 0.7 ps of the mean.

An input with a budget of 375 ps must be valid at its pin 375 ps after the
clock edge reaches the reference register, and it may change no earlier than
that edge, since its minimum delay is 0. An output with a budget of 470 ps
leaves the block the period less 470 ps from that edge. The chip must clock
the logic at the far end of each port from a tree balanced to the same mean,
or take the difference from its budget.

The mean stands for every register on a port path only if each lies close
to it. Sign-off holds the 558 ``clk`` port registers of release 2.0 (561 in
release 1.2) within 5% of the period of the mean (47.05 ps) at SS, TT and
FF in mode ``func``, and run 36 meets this at every corner. The furthest
from the mean is ``capture_data[284]_reg``, 24.2 ps ahead of it at SS and
16.6 ps ahead at TT, and at FF ``u_det.a[3]_reg``, 13.3 ps ahead. In
release 1.2 the furthest was ``capture_data[326]_reg``, 25.4 ps after the
mean at SS. The 128 ``pclk`` port registers lie within 8.4 ps of their mean
(7.8 ps in release 1.2).

``rst_n`` and ``presetn`` carry no budget against a clock. Each enters a
two-flop synchronizer, so each path from them is bounded by one period of its
clock without clock latency (941 ps from ``rst_n``, 10 ns from ``presetn``)
and has no hold check. The path from ``rst_n`` meets its bound with
+420.9 ps at SS and +640.3 ps at FF (+431.3 ps and +643.1 ps in release
1.2).

3.2 Measured port slack
-----------------------

The next table gives the budgets and the worst slack of each group of ports
in mode ``func``, timed on the final database and its extracted parasitics
with the block's SDC, its uncertainty and derates, one corner in each
session (``make integration-figures``). Release 1.2's slack is given in
parentheses.

.. table:: Port budgets and worst port slack in mode func, run 36

   ===============  =====================  ===============  ===============  ===============  ===============
   Ports            Budget, load           Setup, SS (ps)   Hold, SS (ps)    Setup, FF (ps)   Hold, FF (ps)
   ===============  =====================  ===============  ===============  ===============  ===============
   ``sp_*`` in      0 to 375 ps            +63.8 (+51.3)    +13.6 (+40.4)    +247.5 (+232.2)  +11.5 (+15.7)
   ``tp_*`` out     0 to 470 ps, 10 fF     +130.1 (+147.1)  +202.5 (+166.7)  +290.0 (+294.6)  +95.8 (+86.5)
   ``apb_*`` in     0 to 4.5 ns            +38.5 (+12.4)    +63.8 (+62.3)    +364.7 (+337.5)  +23.3 (+23.9)
   ``apb_*`` out    0 to 4.5 ns, 5 fF      +38.5 (+12.4)    +155.9 (+166.3)  +364.7 (+337.5)  +77.2 (+83.1)
   ``scan_in``      0 to 45% of period     +183.4 (+147.2)  +45.9 (+51.0)    +334.5 (+324.4)  +22.6 (+19.4)
   ``scan_out``     0 to 45% of period,    +264.0 (+248.4)  +127.8 (+120.2)  +374.0 (+359.7)  +55.7 (+59.2)
                    5 fF
   ===============  =====================  ===============  ===============  ===============  ===============

Every group meets setup and hold at SS and FF, and sign-off finds no port
miss at TT either. The least hold slack of any port is that of the spectrum
bus, +13.6 ps at SS from ``sp_data[61]`` into ``capture_data[61]_reg`` and
+11.5 ps at FF from ``sp_data[481]`` into ``capture_data[481]_reg``. In
release 1.2 both were on ``sp_data[32]``. The path from ``sp_data[61]``
holds no cell but its port buffer. The flow times the core inputs for hold
5 ps ahead of the register nearest the FF mean. Next come ``scan_in[8]``
into ``shadow_start[2]_reg``, +22.6 ps at FF, and ``apb_pwdata[20]`` into
``shadow_size[4]_reg``, +23.3 ps at FF. The least setup slack of the
spectrum bus is on ``sp_valid`` into the enable of the capture clock gate
``u_capture.g_capture[0].u_clock_gate.u_icg`` at both corners, where
release 1.2 had it on ``sp_first`` at SS. That of ``scan_in`` is from
``scan_in[5]`` into ``g_lane[1].u_lane.yy_im[6]_reg`` at SS.

One path crosses the block without a register, from ``apb_paddr`` through
the read data select to ``apb_prdata``. It is timed against both APB
budgets in one ``pclk`` period, which sets the +38.5 ps of both APB rows at
SS (``apb_paddr[0]`` to ``apb_prdata[31]``). This is the least setup slack
of any port. The two budgets and the setup uncertainty of 300 ps leave
700 ps of the 10 ns period for the path, of which it takes 661.5 ps between
the pins. In release 1.2 it took 687.6 ps (``apb_paddr[9]`` to
``apb_prdata[2]``).

In mode ``shift`` the hold figures of the table are those of mode ``func``,
and ``scan_en`` has +246.8 ps of hold at SS and +149.2 ps at FF. Setup
keeps +38.5 ps on the same APB path, and any path that does not cross the
block from the APB inputs has at least +3,788.9 ps at SS in the integration
timing. That path runs from ``scan_en`` into a clock gate's SE pin, because
the block's SDC leaves ``scan_en`` free in this mode (section 4.2) and times
it against its scan budget.

4 Scan
======

4.1 Chains
----------

Scan has nine chains, eight on ``clk`` and one on ``pclk``. Chain n runs
from ``scan_in[n]`` to ``scan_out[n]``. The next table gives the chains of
run 36 from the stitching report (``scan_chains.rpt`` of the build), which
also lists the flops of each chain in order from scan in. The wire is the
length of the scan connections.

.. table:: Scan chains, run 36

   =====  ========  =====  ==========  =======  ================  ================
   Chain  Clock     Flops  Wire (um)   Inverts  Flops, 1.2        Wire, 1.2 (um)
   =====  ========  =====  ==========  =======  ================  ================
   0      ``clk``   1,182  5,391.9     No       1,183             5,028.1
   1      ``clk``   1,182  4,423.1     No       1,182             4,428.9
   2      ``clk``   1,182  5,034.7     No       1,182             4,611.3
   3      ``clk``   1,183  4,763.9     Yes      1,182             4,661.8
   4      ``clk``   1,182  5,134.6     No       1,182             5,736.7
   5      ``clk``   1,182  4,416.2     No       1,182             4,956.1
   6      ``clk``   1,182  4,116.9     No       1,182             4,291.2
   7      ``clk``   1,182  4,159.6     No       1,182             4,589.6
   8      ``pclk``  139    360.4       Yes      139               375.9
   =====  ========  =====  ==========  =======  ================  ================

All 9,596 functional flops are on a chain, and the 108 spare flops are on
none (section 8.1). The release 2.0 chains are stitched afresh, so the flop
order is not that of release 1.2, and the tester must take it from the
stitching report of this release. A full load of the longest chain
takes 1,183 shift cycles, 11.83 us at 100 MHz. ``SDFHx1`` has only a QN
output, so each chain inverts its data once for each flop. A chain of even
length therefore passes its data through unchanged, while chains 3 and 8
invert it (chains 0 and 8 in release 1.2). The scan shift check of run 36
shifts a pattern through all nine chains of the final netlist.

4.2 Shift mode
--------------

In mode ``shift`` both ``scan_en`` and ``scan_mode`` are high and both clocks
run at 100 MHz. With ``scan_mode`` high the port resets reach the flops
directly, and the tester controls them. In mode ``func`` the chip ties
``scan_en`` and ``scan_mode`` low, ``scan_in`` is ignored and ``scan_out``
carries no information.

``scan_en`` drives the SE pin of every flop on a chain and the test enable
(SE) of all 72 clock gates. The hand-off SDC of mode ``shift`` holds
``scan_en`` at 1 at the port, as a chip SDC states the mode. The block's SDC
holds each scan flop's SE pin at 1 instead and leaves the gates' SE free.
The reason is that OpenSTA disables a clock gate's unconditioned rising arc
from CLK to GCLK when a constant 1 reaches the gate's SE, which would leave
the registers behind the gates unclocked. A top that is timed flat in
OpenSTA must therefore do as the block's SDC does, and hold the scan flops'
SE pins at 1 in place of ``scan_en``. If the spare flops (``spare_*``) are
among them, OpenSTA warns once for each (STA-1521), since their SE pins are
tied low. The spare flops have no clock, so no timing check is affected.

5 Supply
========

5.1 Grid
--------

The supply nets are VDD and VSS. The next table gives the grid of run 36,
which is built by the grid script of release 1.2 in the same footprint.
Each rail has one strap of each mesh layer in every 7.2 um, so the M8 and M9
straps of the two rails cover 44% of each layer.

.. table:: Power grid, run 36

   =====  ===================  ========  ==========  =============  ====================================
   Layer  Direction            Width     Pitch       Straps         Use
   =====  ===================  ========  ==========  =============  ====================================
   M1     Along the rows       0.018 um  0.54 um                    Followpins
   M2     Along the rows       0.018 um  0.54 um                    Followpins over M1
   M7     Vertical             0.288 um  7.2 um      One under      Landing of the via stacks from M2
                                                     each M9 strap  and from the SRAMs' M4 pins
   M8     Horizontal           1.6 um    7.2 um      VDD 27,        Mesh, pins at the west and east ends
                                                     VSS 28
   M9     Vertical             1.6 um    7.2 um      VDD 19,        Mesh, pins at the north and south ends
                                                     VSS 20
   =====  ===================  ========  ==========  =============  ====================================

The pitch is that of one rail, and the straps of the two rails alternate at
3.6 um with gaps of 2.0 um. The stacks from the followpins are two cuts
wide, so they block little of M3 to M7.

5.2 Connection
--------------

The block's supply pins are its M8 and M9 straps. The chip grid must feed
them only at their ends on the die edge, M9 at the north and south edges and
M8 at the west and east edges (Amblygonite-TED specification, section 11).
The chip must not run its straps over the block, since the block uses M8
and M9 itself. Counted from the block's origin, the strap ends lie at the
positions of the next table.

.. table:: Strap ends on the die edge, run 36

   =====  ============  ====  ==============  ==================  ==================
   Layer  Edges         Rail  Ends per edge   First centre        Last centre
   =====  ============  ====  ==============  ==================  ==================
   M8     West, east    VSS   28              y = 2.08 um         y = 196.48 um
   M8     West, east    VDD   27              y = 5.68 um         y = 192.88 um
   M9     North, south  VSS   20              x = 2.08 um         x = 138.88 um
   M9     North, south  VDD   19              x = 5.68 um         x = 135.28 um
   =====  ============  ====  ==============  ==================  ==================

Each end is a pin shape 1.6 um wide and 0.04 um deep, and the ends of each
rail follow at a pitch of 7.2 um. This gives 92 feed points on VDD and 96 on
VSS.

5.3 IR drop and current
-----------------------

The block holds its static IR drop to 3% of the supply on each rail, measured
from the strap ends (Amblygonite-TED specification, section 11). The drop of
the chip grid up to the strap ends adds to it and must be budgeted by the
chip. The sign-off IR check of run 36 fed each rail at its 92 or 96 strap
ends only, 0.8 um inside the die edge, at 0.7 V, with the power of the
workload run at TT. The next table gives its result.

.. table:: Static IR drop, run 36

   ====  ========  =======  =====  ===========================================  ===========
   Rail  Drop      Share    Limit  Worst instance (x, y in um)                  Release 1.2
   ====  ========  =======  =====  ===========================================  ===========
   VDD   13.3 mV   1.90%    3%     ``wire32074`` (36.882, 118.53)               1.91%
   VSS   9.3 mV    1.33%    3%     ``delaybuf_5_clk`` (70.632, 124.74)          1.36%
   ====  ========  =======  =====  ===========================================  ===========

The workload run (one spectrum every 16 cycles) gives 50.9 mW at TT, 0.8 mW
of it leakage (0.7 mW in release 1.2), so the block draws about 73 mA at
full load. The four SRAMs take 23.7 mW of it, 5.9 mW each, which is the
SRAM model's own 1.9 mW and the 4 mW for each active SRAM that the
specification's limit states. At their supply pins the drop is 4.7 to
6.4 mV on VDD and 4.0 to 5.6 mV on VSS. The SRAM figures are estimates,
because the SRAM has a typical-only model (Amblygonite-TED specification,
section 5.6). The total is an estimate as well, since its activity comes
from a simulation without cell delays, which leaves glitch power out.

6 Hand-off views
================

6.1 Files
---------

``make views`` builds the hand-off views from the final database into
``build/ted/views/``. ``make release-views`` copies the Liberty models, the
LEF, the SDCs and the spare map of a build into ``views/``, where the
sign-off run's ``rebuilt`` check compares them with those that it builds.
The next table lists the views.

.. table:: Hand-off views

   =========  ==========================================  ==========================================
   View       Files                                       Content
   =========  ==========================================  ==========================================
   GDS        ``ted.gds``                                 The final layout. The four SRAMs are
                                                          empty cells, since the kit has no
                                                          layout for them.
   LEF        ``ted.lef``                                 Abstract with pins, supply straps and the
                                                          M1 to M7 obstruction (section 1.3)
   Liberty    ``ted_func_slow.lib``,                      One model for each mode at SS, TT and FF
              ``ted_func_typical.lib``,
              ``ted_func_fast.lib``,
              ``ted_shift_slow.lib``,
              ``ted_shift_typical.lib``,
              ``ted_shift_fast.lib``
   Netlist    ``ted.v``                                   Without supply pins, tap and filler cells
   Netlist    ``ted_pg.v``                                With supply pins and every instance of
                                                          the layout
   SPEF       ``ted.spef``                                The final extraction, with the kit's only
                                                          rule set, for all corners
   SDC        ``ted_func.sdc``, ``ted_shift.sdc``         One for each mode
   Spare map  ``ted_spares.rpt``                          Place, cells and tie net of each spare
                                                          group (section 8.1), written by the
                                                          scan stage
   =========  ==========================================  ==========================================

6.2 Liberty models and SDC
--------------------------

Each Liberty model is written in a session that loads one corner only, so
that the fast model does not take the slow clock-to-output and hide hold
misses at the top. The session reads the block's SDC of its mode without
its driving cells and port loads. A driving cell would count the clock
port's driver into every arc, and the port loads would enter the
clock-to-output tables twice. The model writer gives each output the
capacitance of its port wire as a pin capacitance, which a top leaves out
of the load. The view stage therefore folds that capacitance into the
output's tables, read at each load plus the wire, and sets the pin
capacitance to 0 to avoid counting it twice. Input edges are ideal. The
models leave out the SDC's derates and clock uncertainty, which the chip
applies to their arcs.
VDD and VSS are supply pins of the models, so a top netlist without supply
connections leaves no input open.

The hand-off SDC of each mode is written in the slow session, with the
driving cells and loads set again. It holds the block's clocks,
uncertainties, derates, exceptions, driving cells, loads and port delays,
the last against the reference registers of section 3.1, and the mode at
the ports (section 4.2).

6.3 View check
--------------

``make check-views`` checks the views against the final database and flat
timing. It checks that all files are there, that the SPEF is the final
extraction and the GDS the final layout, and that each SDC gives the clocks,
the mode at ``scan_en`` and ``scan_mode``, driving cells, loads and port
delays. It holds the LEF against the database shape by shape, and each
model's ports, supply pins and clock arcs against the database. The typical
models must have the same arcs as the slow ones. The slow and fast models
of both modes are timed against flat timing of the final database in the
model's terms (the SDC's clocks, modes, exceptions and loads, ideal input
edges, no port delays and no derate). Setup, hold and clock latency must
agree within 0.5 ps. Delays to outputs (clock-to-output and through the
block) must agree within 4.0 ps.

The check of the views of run 36 holds 12,408 items, the same number as in
release 1.2, and none of them failed. The next table gives them by group.

.. table:: View check, run 36

   ==========================================  ======  ======  ==========================================
   Group                                       Items   Failed  Largest difference
   ==========================================  ======  ======  ==========================================
   Files, SPEF, GDS and both SDCs              18      0
   LEF against the database                    656     0
   Models of mode ``func``, SS, TT and FF      5,822   0       Delays to outputs 0.60 ps early at SS
   Models of mode ``shift``, SS, TT and FF     5,912   0       Delays to outputs 0.60 ps early at SS
   ==========================================  ======  ======  ==========================================

Setup, hold and clock latency of the models agree with flat timing to
within 0.01 ps. Every delay to an output of the slow and fast models is
early. The largest at SS is on ``tp_phase[18]``, whose clock-to-output with
the output rising is 0.60 ps early (model 666.31 ps, flat 666.92 ps). The
APB read data is up to 0.57 ps early at SS, on ``apb_prdata[11]``, both
from ``pclk`` and from the APB inputs, and in mode ``shift`` its delay from
``presetn`` is 0.57 ps early as well. This leaves 3.40 ps of the 4.0 ps
tolerance. The fast models are up to 0.59 ps early, also on
``tp_phase[18]``. A top that times the block with these models therefore
sees the timing-phase outputs and the APB read data up to 0.60 ps early at
SS. Release 1.2's models were up to 0.67 ps early, on ``apb_prdata[18]``.

7 Status
========

7.1 Open items
--------------

The block is signed off when the sign-off command gives SIGNOFF PASS on the
routed design and the project's checks pass. Run 36 is ``make signoff
RECORD=--record`` from a clean clone of commit d6739fe with an empty build
folder on 8 threads, followed by ``signoff run signoff/ted.toml
--release`` on its build. ``make signoff`` ended with 16 passed and 0 failed, and
its sign-off command gave SIGNOFF PASS with 31 checks passed, while
``antenna``, ``levels`` and ``record`` had nothing to judge. The
``--release`` run gave SIGNOFF PASS with 32 checks passed, every fault
entry and ``record`` among them.

Setup and hold are met in both modes at SS, TT and FF, with at least
+9.1 ps of setup at SS and +7.6 ps of hold at FF (+10.4 ps and +8.1 ps in
release 1.2). The port register skew is 24.2 ps at SS against 47.05 ps, and
the clock slew 30.4 ps at TT against 60 ps. The IR drop, power, routing,
DRC and LVS checks are part of the sign-off, as are equivalence with the
synthesized netlist and ``frozen``, which holds the ports, pin shapes, pin
order and outline to release 1.2's footprint. The views committed in
``views/`` come from run 35, an earlier build with the same stage scripts
whose stage databases equal run 36's byte for byte, and the ``rebuilt``
check found all ten of them, the spare map among them, equal to those that
run 36 built.

The project's checks run with their fault cases in ``make signoff``. Among
them, the target check holds the register means to release 1.2's and the
clock tree to its budget (section 2.2), the spare check holds the spare
groups and their coverage (section 8.1), the scan shift check shifts all
nine chains (section 4.1), and the view check is that of section 6.3.

7.2 Misses and weaknesses at the boundary
-----------------------------------------

The next table gives the known misses and weaknesses of run 36 that matter
at the boundary.

.. list-table:: Misses and weaknesses at the boundary, run 36
   :header-rows: 1
   :widths: 26 34 40

   * - Item
     - Run 36
     - At the boundary
   * - Register means
     - Within the 10 ps window of release 1.2's means at SS and FF, and
       later at every corner
     - A chip balanced to release 1.2 loses up to 7.6 ps of hold on its
       ``clk`` inputs and of setup on its ``clk`` outputs (section 2.2)
   * - Hold at the ports
     - Met at every corner. The least is +11.5 ps at FF on
       ``sp_data[481]`` and +13.6 ps at SS on ``sp_data[61]``, each into
       its ``capture_data`` register (+15.7 ps and +40.4 ps in release
       1.2, on ``sp_data[32]``).
     - The spectrum bus has the least hold margin of any port, and the
       later ``clk`` mean reduces it further for a chip balanced to
       release 1.2 (section 2.2)
   * - Setup at the ports
     - Met at every corner. The least is +38.5 ps at SS, on the APB through
       path from ``apb_paddr[0]`` to ``apb_prdata[31]`` (+12.4 ps in
       release 1.2). The spectrum bus keeps +63.8 ps, on ``sp_valid``.
     - The APB read data has the least setup margin of any port
   * - Hand-off SDC reference
     - ``u_cdc.snapshot_core_wait_reg`` arrives 2.3 ps after the ``clk``
       mean at SS and 4.5 ps after it at FF
     - Timing with the hand-off SDC shows ``clk`` inputs up to 4.5 ps more
       hold slack and ``clk`` outputs as much more setup slack than the
       budgets give
   * - Balanced group spread
     - Met, 67.5 ps at SS against 80 ps (53.3 ps in release 1.2). The
       useful-skew gate is 7.4 ps off its plan against 20 ps, and the SRAM
       branches lie within 24.9 ps of the mean.
     - None directly, since the port budgets count from the mean and the
       port registers lie within 24.2 ps of it
   * - Output models
     - Delays to outputs are up to 0.60 ps early at SS in both modes, on
       ``tp_phase[18]``, against the 4.0 ps tolerance (0.67 ps in release
       1.2)
     - A top timed with the models sees the timing-phase outputs and the
       APB read data up to 0.60 ps early at SS
   * - Shift mode in OpenSTA
     - The hand-off shift SDC holds ``scan_en`` at 1 at the port
     - A top timed flat in OpenSTA holds the scan flops' SE pins instead,
       and sees one warning for each spare flop among them (section 4.2)
   * - Scan chains
     - Stitched afresh. Chains 3 and 8 invert, and a spare flop joins a
       chain only by a metal fix.
     - The tester takes the flop order of release 2.0, and a fix that adds
       a flop to a chain changes its length and inversion
   * - SRAM model
     - Typical only, derated 10% for SS
     - Read paths, SRAM hold buffers, SRAM power and its share of the IR
       drop are estimates
   * - SRAM layout
     - Empty cells in the GDS
     - The chip's decks see the SRAMs as black boxes
   * - Scan shift check
     - Checks each chain's length and inversion, not the order of its flops,
       and shifts both clocks in phase
     - The flop order that the tester uses is taken from the stitching
       report unchecked

8 Metal-only changes
====================

From release 2.0 on, the base layers hold spare cells and the VERSION bits
are programmable in metal (Amblygonite-TED specification, section 16). A
fix then changes only wires and vias, and the chip keeps its base masks.

8.1 Spare cells
---------------

The layout holds 54 spare groups of 14 cells, 756 cells in all. The next
table gives the cells of each group.

.. table:: Cells of a spare group, run 36

   ========================  =========  =====  ============================
   Cell                      Per group  Total  Use
   ========================  =========  =====  ============================
   ``SDFHx1_ASAP7_75t_L``    2          108    Register, with scan
   ``NAND2x1_ASAP7_75t_L``   2          108    Logic
   ``NOR2x1_ASAP7_75t_L``    2          108    Logic
   ``AOI22x1_ASAP7_75t_L``   1          54     Logic, mux
   ``OAI22x1_ASAP7_75t_L``   1          54     Logic, mux
   ``XOR2x1_ASAP7_75t_L``    1          54     Compare, parity
   ``INVx1_ASAP7_75t_L``     2          108    Inversion
   ``BUFx4_ASAP7_75t_L``     1          54     Long net or fanout
   ``TIELOx1_ASAP7_75t_L``   1          54     Drives the group's tie net
   ``TIEHIx1_ASAP7_75t_L``   1          54     Spare high level
   ========================  =========  =====  ============================

The groups lie on a staggered grid of about 20 um over the standard-cell
rows, and none sits under an SRAM or its halo. The spare check finds every
standard-cell site within 18.8 um (Manhattan) of a group's place against
the 20 um that it allows. The worst site is at (36.531, 184.275). The spare
map (``views/ted_spares.rpt``) gives each group's place, as the mean of its
cell centres in um, its cells and its tie net. Instance names carry the
group's grid index (``spare_g03_01_nand2_0``), and the tie net of that group
is ``spare_g03_01_tie``.

Every input of a group, the flops' D, SI, SE and CLK included, is on the
group's tie net, and every output is open. A spare gate is used by moving
its inputs from the tie net to the signal nets of the fix and connecting
its output. Inputs that the fix does not need stay on the tie, at 0. The
spare gates, ties and tie nets are ``dont_touch`` in the flow, and the
spare flops have no timing path until they are connected.

A spare flop needs a leaf clock net of its domain on CLK and the new data
on D. ``SDFHx1`` has no reset pin and only a QN output, so a reset is made
in the logic ahead of D, as for the block's own flops, and a true output
takes a spare inverter. A flop that stays off the chains keeps SE and SI on
the tie. To join a chain it is connected between two neighbours on the chain,
with SI from the first one's QN, its QN to the second one's SI and SE on a
``scan_en`` net. The chain then grows by one flop and changes its
inversion (section 4.1).

8.2 Version ties
----------------

Each ID.VERSION bit comes from one of a pair of tie cells,
``u_apb.u_version.g_bit[n].u_high`` (``TIEHIx1``) and ``u_low``
(``TIELOx1``). Only the cell of the bit's value drives the read logic, and
the other one has an open output. The next table gives the 16 cells of run
36 and the load of each bit's driving cell. Places are cell origins in um.

.. table:: Version tie pairs, run 36

   ===  =====  ===========  ================  ===========  ================  ===========
   Bit  Value  Driving      Place             Open         Place             Load
   ===  =====  ===========  ================  ===========  ================  ===========
   0    0      ``u_low``    103.572, 10.260   ``u_high``   104.058, 10.530   ``_69739_/A``
   1    1      ``u_high``   104.652, 8.910    ``u_low``    104.976, 9.450    ``_69734_/A``
   2    0      ``u_low``    104.598, 9.720    ``u_high``   105.084, 9.720    ``_69729_/A``
   3    0      ``u_low``    104.814, 9.450    ``u_high``   105.408, 9.990    ``_69724_/A``
   4    0      ``u_low``    104.868, 10.530   ``u_high``   105.354, 10.530   ``_69717_/A``
   5    0      ``u_low``    106.488, 12.150   ``u_high``   106.650, 12.150   ``_69713_/A``
   6    0      ``u_low``    106.326, 12.150   ``u_high``   106.434, 12.420   ``_69708_/A``
   7    0      ``u_low``    104.868, 12.150   ``u_high``   105.030, 11.610   ``_69703_/A``
   ===  =====  ===========  ================  ===========  ================  ===========

VERSION reads 02, so bit 1 is driven by ``u_high`` and every other bit by
``u_low``. Each driving cell has one load, the A pin of a ``NAND2x1`` for
bits 0 to 4 and of an ``INVx1`` for bits 5 to 7. A change of one VERSION bit
moves that load from the driving cell's output to the open cell of the same
pair, which stands 0.16 um to 1.13 um away (Manhattan, between origins).
``make integration-figures`` writes this table for any build, in the report
of each mode and corner.

8.3 Release 2.1
---------------

Release 2.1 is the first metal-only revision of release 2.0 (run 37, a
stage-by-stage build on run 36's layout, not yet a release run). A write to
ID, SPECTRA, EVENTS or PHASE ends with ``apb_pslverr`` (Amblygonite-TED
interface, section 4.2), and ID reads 0x7ED00304. Cells, fill, places, pins,
the abstract LEF and the layers from V4 up are release 2.0's, so a chip
closed on release 2.0 takes release 2.1 with new masks for M1 to M4 and V1
to V3 and new timing models.

The error term uses eight spare cells of groups g00_03 and g00_04, near the
APB pins at the south edge, and VERSION bit 0 moves its load
(``_69739_/A``) from ``u_low`` to ``u_high``. Release 2.1's spare map
(``views/ted_spares_metal.rpt``) marks the used cells. 748 spares stay free,
among them every flop, BUF, XOR, OAI22 and TIELO, and both groups keep their
TIELO and tie net for the cells left on them.

The Liberty models of release 2.1 have the same arcs into ``apb_pslverr``
as release 2.0's (``apb_paddr``, ``apb_psel``, ``apb_penable``,
``apb_pwrite`` and ``pclk``), now through the new term as well. The next
table gives the slack of ``apb_pslverr`` and the least slack of the other
APB outputs of run 37 beside release 2.0's (run 36), from
``eco/metal_gate.tcl`` on each final database with its own extraction.

.. table:: APB output slack, release 2.0 and 2.1 (ps, mode func)

   ==============================  ===========  ===========
   Figure                          Release 2.0  Release 2.1
   ==============================  ===========  ===========
   ``apb_pslverr`` setup, SS       233.4        162.7
   ``apb_pslverr`` setup, FF       462.9        433.4
   ``apb_pslverr`` hold, SS        208.9        166.1
   ``apb_pslverr`` hold, FF        104.6        78.9
   Least APB output setup, SS      38.5         42.4
   Least APB output hold, FF       77.2         77.2
   ``apb_prdata[8]`` through the   not timed    302.7
   ID select and VERSION bit 0,
   setup at SS
   ==============================  ===========  ===========

An APB master on ``pclk`` sees the same budgets as for release 2.0
(section 3). ``apb_pslverr`` keeps more slack than the read data.
