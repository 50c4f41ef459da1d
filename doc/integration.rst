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

This note describes release 1.2, whose loop freeze was added as an ECO on
release 1.1's routed database. The ECO keeps release 1.1's outline, pins,
supply grid, clock tree and every placed cell, and adds 27 cells and 2 hold
buffers (64,578 placed cells). Its abstract is that of releases 1.1 and
1.0.1 byte for byte, so the pins, keep-outs and strap ends are unchanged.
Software sees ID.VERSION 02, CTRL[1] FREEZE and STATUS[3] FREEZE
(Amblygonite-TED interface, section 5).

The measured figures of this note come from run 34, the release 1.2 run,
a clean build of commit e4b1df7 from an empty build folder, and from the
routed ECO layout, its extracted parasitics, sign-off and hand-off views.
Run 34 rebuilt release 1.1 first, and its views and netlists of release
1.1 equal those of run 31 byte for byte. Where a figure of release 1.1
(run 31) differs, the text gives it beside that of release 1.2.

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

.. table:: Signal pins, run 34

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

.. table:: Clocks at the boundary, run 34

   ========  ===================  =========  =======================  ====================
   Clock     ``func``             ``shift``  Pin capacitance, SS, FF  Source
   ========  ===================  =========  =======================  ====================
   ``clk``   941 ps (1.0625 GHz)  10 ns      14.3 fF, 14.7 fF         Core clock of the DSP
   ``pclk``  10 ns                10 ns      8.8 fF, 9.2 fF           APB clock of the host
   ========  ===================  =========  =======================  ====================

No clock is divided or generated inside, and no clock leaves the block. The
crossings between the two clocks lie inside the block and are constrained by
the block's SDC, and the chip needs no constraint between them beyond declaring
them asynchronous. The uncertainties and derates are those of the
Amblygonite-TED specification, sections 5.6 and 6.1.

2.2 Clock latency
-----------------

The next table gives the clock arrival at the block's register clock pins,
counted from the clock port, on the final database and its extracted
parasitics. Each arrival is midway between the early and the late arrival.
SS is 0.63 V and 100 C, and FF is 0.77 V and 0 C. The mean is the figure
that the port budgets count from (section 3).

.. table:: Register clock arrival, run 34

   ========  ======  =========  ==========  =========  ==========  =========
   Clock     Corner  Registers  Earliest    Mean       Latest      Spread
   ========  ======  =========  ==========  =========  ==========  =========
   ``clk``   SS      9,457      393.7 ps    434.5 ps   459.9 ps    66.2 ps
   ``clk``   FF      9,457      229.7 ps    254.8 ps   273.8 ps    44.1 ps
   ``pclk``  SS      139        142.8 ps    150.6 ps   153.5 ps    10.7 ps
   ``pclk``  FF      139        83.6 ps     88.3 ps    90.4 ps     6.8 ps
   ========  ======  =========  ==========  =========  ==========  =========

Sign-off gives the same means at SS and FF, and 319.6 ps (``clk``) and
110.7 ps (``pclk``) at TT (0.70 V, 25 C). The clock stage moved one gate for
useful skew, the fetch lane gate ``u_fetch.u_lane_gate.u_icg``, which is
planned 25.1 ps ahead of the balanced mean (Amblygonite-TED specification,
sections 8.5 and 8.6). Its 266 registers arrive 35.2 ps ahead of it, 10.1 ps
off their planned offset and within the 20 ps allowed. The earliest of them
arrive 12.9 ps before the earliest register of the balanced group, so the
spread of ``clk`` (66.2 ps at SS) is wider than that of either group. The
balanced group spreads over 53.3 ps at SS (53.4 ps in release 1.1) and the
useful-skew group over 17.8 ps, and each meets the 80 ps budget. The
balanced group spread over 63.4 ps in release 1.0.1 (run 29) and over
89.6 ps in release 1.0 (run 26). The ECO's four flops sit on the leaf
clock nets of their siblings, so the tree itself is that of release 1.1.
The four SRAM clock pins arrive between 23.2 ps before and 9.9 ps after the
``clk`` mean at SS, and between 6.7 ps before and 8.4 ps after it at FF.

The Liberty models carry each tree as a minimum and a maximum clock tree
path on the clock pin. For a rising ``clk`` these are 357.3 ps and 442.6 ps
at SS and 214.6 ps and 267.0 ps at FF, and for ``pclk`` 118.7 ps and
136.3 ps at SS and 73.8 ps and 84.1 ps at FF. The chip balances against the
mean of the table above, not against these arcs, because the port budgets
count from it.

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
   section 4.2). CORE_RESET then reads 1 if ``rst_n`` rose after
   ``presetn``, and is cleared as the Amblygonite-TED interface, section
   5.4, gives.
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
was written in a session of the slow corner. In release 1.2 it names
``u_accum.g_entry[2].tree_sum[1]_reg`` for ``clk`` and
``u_apb_reset_sync.stretch[0]_reg`` for ``pclk``. The ``clk`` mean at SS
moved by 0.1 ps with the ECO, and the ``clk`` reference changed from
release 1.1's ``u_fetch.a_x[1665]_reg``. The next table gives their arrival
against the mean of section 2.2, from the sign-off timing of the final
database with the block's SDC, one corner in each session.

.. table:: Reference registers of the hand-off SDC, run 34

   ========================================  ========  ==========  =========  ==========  =========
   Register                                  Clock     Arrival SS  Mean SS    Arrival FF  Mean FF
   ========================================  ========  ==========  =========  ==========  =========
   ``u_accum.g_entry[2].tree_sum[1]_reg``    ``clk``   434.4 ps    434.5 ps   252.7 ps    254.8 ps
   ``u_apb_reset_sync.stretch[0]_reg``       ``pclk``  151.2 ps    150.6 ps   88.2 ps     88.3 ps
   ========================================  ========  ==========  =========  ==========  =========

Sign-off reads the block's SDC in a session of each corner and so chooses
the reference again at each. For ``clk`` it chose ``u_fetch.a_x[1534]_reg``
at SS, ``u_fetch.b_x[1104]_reg`` at TT and
``g_lane[3].u_lane.xx_re[8]_reg`` at FF, each within 0.01 ps of the mean
of its corner. For ``pclk`` it chose ``u_cdc.commit_wanted_reg`` at SS,
``u_apb_reset_sync.stretch[0]_reg`` at TT and
``u_apb_reset_sync.stretch[3]_reg`` at FF, each within 0.23 ps of the
mean.

An input with a budget of 375 ps must be valid at its pin 375 ps after the
clock edge reaches the reference register, and it may change no earlier than
that edge, since its minimum delay is 0. An output with a budget of 470 ps
leaves the block the period less 470 ps from that edge. The chip must clock
the logic at the far end of each port from a tree balanced to the same mean,
or take the difference from its budget.

The mean stands for every register on a port path only if each lies close
to it. Sign-off holds the 561 ``clk`` port registers of release 1.2 (560
in release 1.1) within 5% of the period of the mean (47.05 ps) at SS, TT
and FF in mode ``func``, and run 34 meets this at every corner. The
furthest from the mean is ``capture_data[326]_reg``, 25.4 ps after it at
SS and 20.6 ps after it at TT, and at FF ``capture_data[428]_reg``,
19.0 ps after it. In release 1.1 no port register led the mean by more
than 23.8 ps at SS (``capture_data[16]_reg``), and the ECO moved no port
register. The 128 ``pclk`` port registers (126 in release 1.1) lie within
7.8 ps of their mean.

``rst_n`` and ``presetn`` carry no budget against a clock. Each enters a
two-flop synchronizer, so each path from them is bounded by one period of its
clock without clock latency (941 ps from ``rst_n``, 10 ns from ``presetn``)
and has no hold check. The path from ``rst_n`` meets its bound with
+431.3 ps at SS and +643.1 ps at FF.

3.2 Measured port slack
-----------------------

The next table gives the budgets and the worst slack of each group of ports
in mode ``func``, timed on the final database and its extracted parasitics
with the block's SDC, its uncertainty and derates, one corner in each
session (``make integration-figures BUILD_DIR=build/freeze``), on the ECO
layout of run 34.

.. table:: Port budgets and worst port slack in mode func, run 34

   ===============  =====================  ==========  ==========  ==========  ==========
   Ports            Budget, load           Setup, SS   Hold, SS    Setup, FF   Hold, FF
   ===============  =====================  ==========  ==========  ==========  ==========
   ``sp_*`` in      0 to 375 ps            +51.3 ps    +40.4 ps    +232.2 ps   +15.7 ps
   ``tp_*`` out     0 to 470 ps, 10 fF     +147.1 ps   +166.7 ps   +294.6 ps   +86.5 ps
   ``apb_*`` in     0 to 4.5 ns            +12.4 ps    +62.3 ps    +337.5 ps   +23.9 ps
   ``apb_*`` out    0 to 4.5 ns, 5 fF      +12.4 ps    +166.3 ps   +337.5 ps   +83.1 ps
   ``scan_in``      0 to 45% of period     +147.2 ps   +51.0 ps    +324.4 ps   +19.4 ps
   ``scan_out``     0 to 45% of period,    +248.4 ps   +120.2 ps   +359.7 ps   +59.2 ps
                    5 fF
   ===============  =====================  ==========  ==========  ==========  ==========

Every group meets setup and hold at SS and FF, and sign-off finds no port
miss at TT either. The least hold slack of any port is that of the spectrum
bus, +40.4 ps at SS and +15.7 ps at FF, each on ``sp_data[32]`` into
``capture_data[32]_reg`` (+40.5 ps and +16.0 ps in release 1.1). The flow
times the core inputs for hold 5 ps ahead of the register nearest the FF
mean. Next come ``scan_in[8]`` into the new head of chain 8
(``u_apb.copy_freeze_reg``), +19.4 ps at FF, and ``apb_pwdata[21]``,
+23.9 ps at FF. In release 1.1 these were +20.6 ps into
``shadow_ki[1]_reg`` and +21.6 ps on ``apb_pwdata[17]``. The least setup
slack of the spectrum bus, +51.3 ps at SS, is on ``sp_first`` into
``u_capture.write_beat[3]_reg``. At FF it is on ``sp_valid`` into the
enable of a capture clock gate. The least setup slack of ``scan_in`` is
now into ``u_loop.term_freeze_reg``, the new head of chain 4, +147.2 ps at
SS against +181.7 ps in release 1.1.

One path crosses the block without a register, from ``apb_paddr`` through
the read data select to ``apb_prdata``. It is timed against both APB
budgets in one ``pclk`` period, which sets the +12.4 ps of both APB rows at
SS (``apb_paddr[9]`` to ``apb_prdata[2]``). This is the least setup slack
of any port. The path is 6.0 ps longer than in release 1.1 (681.6 ps
between the pins, +18.4 ps), because the ECO's read data gates for CTRL[1],
STATUS[3] and the version load the address decode nets.

In mode ``shift`` the hold figures of the table are those of mode ``func``.
Setup keeps +12.4 ps on the same APB path, and any path that does not cross
the block from the APB inputs has at least +3,726.3 ps at SS in the
integration timing. That path runs from ``scan_en`` into a clock gate's SE
pin, because the block's SDC leaves ``scan_en`` free in this mode (section
4.2) and times it against its scan budget.

4 Scan
======

4.1 Chains
----------

Scan has nine chains, eight on ``clk`` and one on ``pclk``. Chain n runs
from ``scan_in[n]`` to ``scan_out[n]``. The next table gives the chains of
release 1.2 from the ECO's report of run 34 (``scan_chains.rpt`` of the ECO
build), which also lists the flops of each chain in order from scan in. The
wire is the length of the scan connections.

.. table:: Scan chains, run 34

   =====  ========  ================  =================  =====  ==========
   Chain  Clock     Scan in           Scan out           Flops  Wire (um)
   =====  ========  ================  =================  =====  ==========
   0      ``clk``   ``scan_in[0]``    ``scan_out[0]``    1,183  5,028.1
   1      ``clk``   ``scan_in[1]``    ``scan_out[1]``    1,182  4,428.9
   2      ``clk``   ``scan_in[2]``    ``scan_out[2]``    1,182  4,611.3
   3      ``clk``   ``scan_in[3]``    ``scan_out[3]``    1,182  4,661.8
   4      ``clk``   ``scan_in[4]``    ``scan_out[4]``    1,182  5,736.7
   5      ``clk``   ``scan_in[5]``    ``scan_out[5]``    1,182  4,956.1
   6      ``clk``   ``scan_in[6]``    ``scan_out[6]``    1,182  4,291.2
   7      ``clk``   ``scan_in[7]``    ``scan_out[7]``    1,182  4,589.6
   8      ``pclk``  ``scan_in[8]``    ``scan_out[8]``    139    375.9
   =====  ========  ================  =================  =====  ==========

All 9,596 flops of the block are on a chain. The ECO's four flops each
head a chain, between the ``scan_in`` buffer and the first flop of release
1.1: ``hold_freeze_reg`` chain 0, ``u_loop.term_freeze_reg`` chain 4, and
``shadow_freeze_reg`` and ``u_apb.copy_freeze_reg`` chain 8. In release 1.1
chains 0, 4 and 8 had 1,182, 1,181 and 137 flops. A full load of the
longest chain takes 1,183 shift cycles, 11.83 us at 100 MHz. ``SDFHx1`` has
only a QN output, so each chain inverts its data once for each flop. A
chain of 1,182 flops therefore passes its data through unchanged, while
chains 0 and 8 invert it (chains 4 and 8 in release 1.1). The scan shift
check of run 34 shifted a pattern through all nine chains of the ECO's
final netlist and passed.

4.2 Shift mode
--------------

In mode ``shift`` both ``scan_en`` and ``scan_mode`` are high and both clocks
run at 100 MHz. With ``scan_mode`` high the port resets reach the flops
directly, and the tester controls them. In mode ``func`` the chip ties
``scan_en`` and ``scan_mode`` low, ``scan_in`` is ignored and ``scan_out``
carries no information.

``scan_en`` drives the SE pin of every scan flop and the test enable (SE) of
all 72 clock gates. The hand-off SDC of mode ``shift`` holds ``scan_en`` at 1
at the port, as a chip SDC states the mode. The block's SDC holds each
scan flop's SE pin at 1 instead and leaves the gates' SE free. The reason is
that OpenSTA disables a clock gate's unconditioned rising arc from CLK to
GCLK when a constant 1 reaches the gate's SE, which would leave the
registers behind the gates unclocked. A top that is timed flat in OpenSTA must
therefore do as the block's SDC does, and hold the scan flops' SE pins at 1
in place of ``scan_en``.

5 Supply
========

5.1 Grid
--------

The supply nets are VDD and VSS. The next table gives the grid of run 34,
which the ECO left as release 1.1 built it.
Each rail has one strap of each mesh layer in every 7.2 um, so the M8 and M9
straps of the two rails cover 44% of each layer.

.. table:: Power grid, run 34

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

.. table:: Strap ends on the die edge, run 34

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
chip. The sign-off IR check of run 34 on the ECO layout fed each rail at its 92 or 96 strap
ends only, 0.8 um inside the die edge, at 0.7 V, with the power of the
workload run at TT. The next table gives its result.

.. table:: Static IR drop, run 34

   ====  ========  =======  =====  ===========================================
   Rail  Drop      Share    Limit  Worst instance (x, y in um)
   ====  ========  =======  =====  ===========================================
   VDD   13.4 mV   1.91%    3%     ``clkbuf_leaf_0_clk`` (37.044, 128.79)
   VSS   9.5 mV    1.36%    3%     ``clkbuf_1_1__f_clk_core`` (72.414, 127.98)
   ====  ========  =======  =====  ===========================================

The workload run (one spectrum every 16 cycles) gives 50.9 mW at TT, 0.7 mW
of it leakage, so the block draws about 73 mA at full load. The four SRAMs
take 23.7 mW of it, 5.9 mW each, which is the SRAM model's own 1.9 mW and
the 4 mW for each active SRAM that the specification's limit states. At
their supply pins the drop is 4.6 to 6.4 mV on VDD and 4.0 to 5.6 mV on
VSS. The SRAM figures are estimates, because the SRAM has a typical-only
model (Amblygonite-TED specification, section 5.6). The total is an
estimate as well, since its activity comes from a simulation without cell
delays, which leaves glitch power out.

6 Hand-off views
================

6.1 Files
---------

``make views`` builds the hand-off views from the final database into
``build/ted/views/``. ``make release-views`` copies the Liberty models, the
LEF and the SDCs of a build into ``views/``, where the sign-off run's
``rebuilt`` check compares them with those that it builds. The next table
lists the views.

.. table:: Hand-off views

   =======  ==========================================  ==========================================
   View     Files                                       Content
   =======  ==========================================  ==========================================
   GDS      ``ted.gds``                                 The final layout. The four SRAMs are
                                                        empty cells, since the kit has no
                                                        layout for them.
   LEF      ``ted.lef``                                 Abstract with pins, supply straps and the
                                                        M1 to M7 obstruction (section 1.3)
   Liberty  ``ted_func_slow.lib``,                      One model for each mode at SS, TT and FF
            ``ted_func_typical.lib``,
            ``ted_func_fast.lib``,
            ``ted_shift_slow.lib``,
            ``ted_shift_typical.lib``,
            ``ted_shift_fast.lib``
   Netlist  ``ted.v``                                   Without supply pins, tap and filler cells
   Netlist  ``ted_pg.v``                                With supply pins and every instance of
                                                        the layout
   SPEF     ``ted.spef``                                The final extraction, with the kit's only
                                                        rule set, for all corners
   SDC      ``ted_func.sdc``, ``ted_shift.sdc``         One for each mode
   =======  ==========================================  ==========================================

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

The check of the ECO's views in run 34 passed all of its 12,408 items, as
did the check of release 1.1's views in the same run. The next table gives
the items of the ECO's views by group.

.. table:: View check, run 34

   ==========================================  ======  ======  ==========================================
   Group                                       Items   Failed  Largest difference
   ==========================================  ======  ======  ==========================================
   Files, SPEF, GDS and both SDCs              18      0
   LEF against the database                    656     0
   Models of mode ``func``, SS, TT and FF      5,822   0       Delays to outputs 0.67 ps early at SS
   Models of mode ``shift``, SS, TT and FF     5,912   0       Delays to outputs 0.67 ps early at SS
   ==========================================  ======  ======  ==========================================

Setup, hold and clock latency of the models agree with flat timing to
within 0.01 ps. Every delay to an output of the slow and fast models is
early. The largest at SS is on ``apb_prdata[18]``, whose clock-to-output
with the output falling is 0.67 ps early (model 1,050.40 ps, flat
1,051.07 ps, against 985.94 ps and 986.61 ps in release 1.1). The
ECO's gates load the APB decode, and the delay from ``apb_penable`` to
``apb_prdata[18]`` grew from 510.0 ps to 567.5 ps at SS in flat timing,
which the budget of 4.5 ns covers. Its delays from the APB inputs are up
to 0.67 ps early, and in mode ``shift`` its delay from ``presetn`` is
0.67 ps early. This leaves 3.33 ps
of the 4.0 ps tolerance. The fast models are up to 0.60 ps early, also on
``apb_prdata[18]``. A top that times the block with these models therefore
sees the APB read data up to 0.67 ps early at SS. The models of release
1.0.1 were up to 0.87 ps early, and those of release 1.0 (run 26), which
left the port wire out of the load, up to 3.99 ps.

7 Status
========

7.1 Open items
--------------

The block is signed off when the sign-off command gives SIGNOFF PASS on the
routed design and the project's checks pass. The sign-off of the ECO
layout in run 34 gave SIGNOFF PASS with 31 checks passed, while
``antenna``, ``levels`` and ``record`` had nothing to judge, and its
``--release`` run gave SIGNOFF PASS with 32 checks. Setup and hold are
met in both modes at SS, TT and FF, with at least +10.4 ps of setup at SS
and +8.1 ps of hold at FF. The port register skew is 25.4 ps at SS
against 47.05 ps, and the clock slew 31.0 ps at TT against 60 ps. The
IR drop, power, routing, DRC and LVS checks passed, as did equivalence
with the synthesis of the patched RTL and ``frozen`` against release
1.1's database. The committed views in ``views/freeze`` were built in run
33, whose ECO layout equals run 34's, and the ``rebuilt`` check found them
equal to those that run 34 built (9 of 9 items).

The project's checks passed on both layouts with their fault cases, and
``make signoff`` ended with 25 passed and 0 failed. The clock target
check met all ten targets on the ECO layout, among them the balanced
group spread (53.3 ps against 80 ps). The release commit and verdict are
given in the Amblygonite-TED release notes 1.2, sections 1 and 2.

7.2 Misses and weaknesses at the boundary
-----------------------------------------

The next table gives the known misses and weaknesses of run 34 that matter
at the boundary.

.. list-table:: Misses and weaknesses at the boundary, run 34
   :header-rows: 1
   :widths: 26 34 40

   * - Item
     - Run 34
     - At the boundary
   * - Hold at the ports
     - Met at every corner. The least is +40.4 ps at SS and +15.7 ps at FF,
       from ``sp_data[32]`` into ``capture_data[32]_reg`` (+16.0 ps at FF
       in release 1.1).
     - The spectrum bus has the least hold margin of any port
   * - Balanced group spread
     - Met, 53.3 ps at SS against 80 ps (53.4 ps in release 1.1). The
       useful-skew gate is 10.1 ps off its plan against 20 ps, and the SRAM
       branches lie within 23.2 ps of the mean.
     - None directly, since the port budgets count from the mean
   * - Output models
     - Delays to outputs are up to 0.67 ps early at SS in both modes, on
       ``apb_prdata[18]``, against the 4.0 ps tolerance, as in release
       1.1. Release 1.0.1 had 0.87 ps and release 1.0 3.99 ps.
     - A top timed with the models sees the APB read data up to 0.67 ps
       early at SS
   * - Shift mode in OpenSTA
     - The hand-off shift SDC holds ``scan_en`` at 1 at the port
     - A top timed flat in OpenSTA holds the scan flops' SE pins instead
       (section 4.2)
   * - Setup at the ports
     - Met at every corner. The least is +12.4 ps at SS, on the APB through
       path from ``apb_paddr[9]`` to ``apb_prdata[2]`` (+18.4 ps in release
       1.1). The spectrum bus keeps +51.3 ps, on ``sp_first``.
     - The APB read data has the least setup margin of any port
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
are programmable in metal (specification, section 16). The figures of this
section come from run 35, the first layout of release 2.0, and are renewed
by its release run.

8.1 Spare cells
---------------

``views/ted_spares.rpt`` lists each of the 54 spare groups with its place,
its 14 cells and its tie net. A spare gate is used by moving its inputs from
the group's tie net (``spare_gRR_CC_tie``) to the signal nets of the fix and
connecting its output. A spare flop also needs a leaf clock net of its
domain on CLK and, to join a chain, ``scan_en`` on SE. The spares are
``dont_touch`` in the flow, and the spare flops have no timing path until
they are connected.

8.2 Version ties
----------------

The next table gives the 16 version tie cells of run 35 and the load of each
bit's driving cell. A change of one VERSION bit moves that load from the
driving cell's output to the open cell of the same pair. The cells are
``u_apb.u_version.g_bit[n].u_high`` (``TIEHIx1``) and ``u_low``
(``TIELOx1``), and places are cell origins in um.

.. table:: Version tie pairs, run 35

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

``make integration-figures`` writes this table for any build, in the report
of each mode and corner.
