====================================
Amblygonite-TED integration notes
====================================

1 Block
=======

``ted`` is a flat ASAP7 hard macro with four ``fakeram7_64x256`` SRAMs inside.
Signals use M1 to M7, and the supply straps use M8 and M9. No chip wiring
passes over the block. ``LANES`` is fixed in the hardened block, and software
reads it from the ID register. The outline is a rectangle with height 1.4 times
width, given in the Amblygonite-TED specification, section 13. The pins are on
three edges, as the next table shows.

.. table:: Pin edges

   ===========================================  =======
   Ports                                        Edge
   ===========================================  =======
   ``sp_valid``, ``sp_first``, ``sp_data``      West
   ``tp_valid``, ``tp_phase``                   East
   ``clk``, ``rst_n`` (middle)                  South
   APB, ``pclk``, ``presetn``, scan             South
   ===========================================  =======

2 Clocks and resets
===================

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

``rst_n`` and ``presetn`` are asynchronous, active low and synchronized
inside. Each must be held low for at least 3 ``pclk`` periods (30 ns), and
they may be released in any order. After ``rst_n`` the detector is disabled
until software commits a configuration with the enable bit set. A reset of
one domain alone is allowed at any time, and its effect is given in the
Amblygonite-TED specification, section 6.3.

3 Port budgets
==============

The port budgets in the Amblygonite-TED interface, section 9, are counted from
the mean clock arrival at the block's registers, not from the clock port. The
Liberty models carry the insertion delay of the block's trees in their arcs,
and the chip times the boundary with them. ``make views`` writes them at the
slow, typical and fast corners, each in a session of its own, with the LEF
abstract, the SDC and the GDS. The mean register insertion delay of ``clk``
is 507.2 ps at SS and 300.5 ps at FF (run 11). Each input is budgeted with a
``BUFx4_ASAP7_75t_L`` driver, and ``tp_*`` with a 10 fF load. The interpolator
that receives ``tp_*`` sits across the DSP and gets the largest budget, 470 ps.

4 Scan
======

Scan has nine chains, eight on ``clk`` (``scan_in[7:0]``, ``scan_out[7:0]``)
and one on ``pclk`` (``scan_in[8]``, ``scan_out[8]``). In mode ``shift`` both
``scan_en`` and ``scan_mode`` are high and both clocks run at 100 MHz. With
``scan_mode`` high the port resets reach the flops directly, and the tester
controls them. In mode ``func`` the chip ties ``scan_en`` and ``scan_mode``
low. The scan budgets are 45% of the related clock period on each side. The
chains of the final netlist hold 1,181 or 1,182 flops each on ``clk`` and
137 on ``pclk`` (run 11). SDFHx1 has only a QN output, so each chain
inverts its data once for each flop. The order of the flops is in the
stitching report of the build (``scan_chains.rpt``).

5 Supply
========

The supply nets are VDD and VSS. The block's supply pins are its M8 straps
(horizontal) and M9 straps (vertical). The chip grid must feed them at their
ends on the die edge, M9 at the north and south edges and M8 at the west and
east edges. The chip must not strap over the block, since the block uses M8
and M9 itself.

The block holds its static IR drop to 3% of the supply on each rail, measured
from the strap ends, with 4 mW for each active SRAM. The drop of the chip grid
up to the strap ends adds to it and must be budgeted by the chip. The block
draws about 57 mA at full load (estimate, based on the typical-only SRAM
view). Drop and power are not measured yet.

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
runs/.
