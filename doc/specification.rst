================================
Amblygonite-TED specification
================================

1 Design
========

Amblygonite-TED is the timing error detector of a 68 GBd coherent optical DSP.
It takes selected spectra of both polarizations from the chromatic-dispersion
stage, forms the 2x2 cross-polarization correlation matrix over a band-edge
window, takes the phase of its determinant and closes a proportional-integral
loop. Once per spectrum it sends a 24-bit timing-phase word to the
interpolator ahead of the equalizer. The determinant phase is the timing tone,
which polarization rotation and differential group delay cannot fade. While
the chromatic-dispersion stage re-acquires, the host can freeze the loop, and
the block then repeats its last word once per spectrum.

The block is an ASAP7 hard macro named ``ted`` (top module ``ted``) with a
core clock of 1.0625 GHz (941 ps). It holds about 50,000 placed cells and four
``fakeram7_64x256`` SRAMs. The design is hardened flat as one level. No
partition is hardened, because at this size a hierarchy would add boundary
budgets without a runtime gain. There is therefore no flat-timing script
across levels, and the static IR-drop limit is not shared out between levels.

The units are listed in data-flow order in the next table. Each unit is one
module in one file.

.. table:: Units

   ====================  ======================================================
   Module                Function
   ====================  ======================================================
   ``ted_capture``       Port register of the spectrum bus, framing, beat count
   ``ted_ring``          Ring of eight spectrum slots, SRAM write and read ports
   ``ted_sram``          One ``fakeram7_64x256`` with its clock gate (four)
   ``ted_fetch``         Read schedule, read buffers, aligner to the lanes
   ``ted_lane``          Operand isolation, 16 8x8 multipliers, complex combine
   ``ted_accum``         Adder tree across lanes, window sums, rounding
   ``ted_det``           Serial determinant on one complex multiplier
   ``ted_norm``          Shared left shift and truncation to 16 bits
   ``ted_atan``          Vectoring CORDIC, two micro-rotations per cycle
   ``ted_loop``          Loop filter, integrator, timing-phase output register
   ``ted_apb``           APB slave and registers (``pclk``)
   ``ted_cdc``           Commit, snapshot and reset crossings
   ``ted_ctrl``          Root clock gate and status counters
   ``ted_clock_gate``    Wrapper of the ``ICGx1_ASAP7_75t_L`` clock gate
   ``ted_version``       ID.VERSION bits from paired tie cells
   ``ted_sync``          Two-flop synchronizer
   ``ted_reset_sync``    Port reset synchronizer and stretcher
   ====================  ======================================================

The top instantiates ``u_capture``, ``u_ring`` (with the SRAM wrappers
``u_mem_ax``, ``u_mem_ay``, ``u_mem_bx`` and ``u_mem_by``), ``u_fetch``, the
lanes ``g_lane[l].u_lane``, ``u_accum``, ``u_det``, ``u_norm``, ``u_atan``,
``u_loop``, ``u_apb`` (with ``u_version``), ``u_cdc``, ``u_ctrl`` and the
reset synchronizers.

The sizing parameter is ``LANES``, the number of lanes. A window of 64 pairs
must finish within the 16 cycles of a burst, which needs at least 4 lanes. It
is chosen from 4, 5 and 6 by the projected placed cell count (section 12.2),
and the ID register reports it. The ports and registers are specified in the
Amblygonite-TED interface.

2 Function and number formats
=============================

Results are bit-exact against the reference model (``model/ted_model.py``),
which implements this section.

2.1 Bins
--------

A spectrum has 256 bins per polarization and arrives as a burst of 16 beats.
Beat ``c`` (0 to 15) carries bins ``16c`` to ``16c+15`` of each polarization.
``sp_data[255:0]`` holds polarization X and ``sp_data[511:256]`` polarization
Y. Bin ``b`` of a polarization sits at bits ``16*(b%16) +: 16`` of its half,
with I in the low byte and Q in the high byte. Both are signed 8-bit two's
complement. With two samples per symbol, bins one symbol rate apart fall in
opposite halves of the spectrum (bin ``k`` and bin ``k+128``).

2.2 Window and lanes
--------------------

The window has a start ``s`` (0 to 127) and a size ``W`` (1 to 64), with ``s +
W <= 128``. Pair ``k`` in ``[s, s+W)`` joins bin ``k`` (operand ``a``, first
half) with bin ``k+128`` (operand ``b``, second half). Lane ``l`` takes pair
``s + LANES*c + l`` in window cycle ``c``, always in this order. A lane whose
pair lies past the window is masked, and its operands are isolated to zero. A
window of ``W`` pairs takes ``ceil(W/LANES)`` window cycles.

2.3 Products and window sums
----------------------------

For operands ``a = X_p(k)`` and ``b = X_q(k+128)`` a lane forms
``a * conj(b)`` exactly, as below.

::

   re = a.I*b.I + a.Q*b.Q          17-bit signed, exact
   im = a.Q*b.I - a.I*b.Q          17-bit signed, exact

The four matrix entries are ``C_XX`` (p = X, q = X), ``C_XY`` (p = X, q = Y),
``C_YX`` (p = Y, q = X) and ``C_YY`` (p = Y, q = Y). Each lane holds 16 8x8
multipliers, four for each entry. Each part of each entry is summed over the
window into a 23-bit signed sum ``S``, which is exact, because 64 products of
at most 2^15 in magnitude stay within 2^21.

2.4 Rounding
------------

Each window sum is rounded half up to 18 bits by a fixed shift of 5, whatever
``W``.

::

   R = (S + 16) >>> 5              18-bit signed

The largest sum (2^21) rounds to 2^16, which 18 bits hold.

2.5 Determinant
---------------

The determinant is exact at 38 bits per part. Complex products follow
``(a + jb)(c + jd) = (ac - bd) + j(ad + bc)``.

::

   D = R_XX * R_YY - R_XY * R_YX   38-bit signed per part

One complex multiplier with two pipeline stages is used twice, first for
``R_XX * R_YY`` and then for ``R_XY * R_YX``, and the difference is
registered.

2.6 Normalization
-----------------

Both parts of ``D`` are shifted left by the same amount and truncated to 16
bits. ``rsb(v)`` is the number of bits below bit 37 of ``v`` that equal bit
37, counted from bit 36 downward until the first bit that differs. It is 37
for 0 and for -1.

::

   n  = min(rsb(D.re), rsb(D.im))
   x0 = (D.re << n)[37:22]         16-bit signed
   y0 = (D.im << n)[37:22]         16-bit signed

If ``D.re`` and ``D.im`` are both zero, the spectrum is a zero determinant.
Its phase is 0 and it is counted in the EVENTS register.

2.7 Arctangent
--------------

The arctangent is a vectoring CORDIC with a quadrant fold, 18-bit signed
``x`` and ``y`` and a 20-bit angle ``z`` in which one turn is 2^20 and which
wraps. Shifts are arithmetic.

::

   if x0 < 0:  x = -x0;  y = -y0;  z = 2^19
   else:       x =  x0;  y =  y0;  z = 0
   for i in 0 .. 15:
     if y >= 0:  x' = x + (y >>> i);  y' = y - (x >>> i);  z' = z + A[i]
     else:       x' = x - (y >>> i);  y' = y + (x >>> i);  z' = z - A[i]
   phase = ((z + 8) >> 4) mod 2^16

The phase is a 16-bit fraction of a turn, read as signed. The angle table
holds ``A[i] = round(atan(2^-i) / (2*pi) * 2^20)``, as the next table lists.

.. table:: CORDIC angle table

   ====  ========  ====  ========  ====  ========  ====  ========
   i     A[i]      i     A[i]      i     A[i]      i     A[i]
   ====  ========  ====  ========  ====  ========  ====  ========
   0     131072    4     10417     8     652       12    41
   1     77376     5     5213      9     326       13    20
   2     40884     6     2607      10    163       14    10
   3     20753     7     1304      11    81        15    5
   ====  ========  ====  ========  ====  ========  ====  ========

Sixteen bits are not enough for ``x`` and ``y``. Folding ``x0 = -32768`` gives
+32768, and the CORDIC gain of 1.647 on a vector of length up to ``32768 *
sqrt(2)`` reaches about 76,300. With 18 bits no step overflows, because ``|x|``
and ``|y|`` stay below 2^17. The four guard bits of ``z`` keep the accumulated
table rounding below one output step. The arctangent runs the fold in its first
cycle and two micro-rotations in each of the next eight, 9 cycles in all.

The directed cases in the next table pin down the fold, the widths and the
rounding. The model tests and the bench both check them.

.. table:: Directed determinant cases

   ==================  ==========  ==========  ==========
   D (re, im)          x0          y0          phase
   ==================  ==========  ==========  ==========
   (-1, 0)             -32768      0           0x8000
   (0, -1)             0           -32768      0xC000
   (2^33, 2^33)        16384       16384       0x2001
   (-2^34, 0)          -32768      0           0x8000
   (0, 0)              (none)      (none)      0x0000
   ==================  ==========  ==========  ==========

The case (2^33, 2^33) lies at exactly one eighth of a turn (0x2000). The
residual angle of the 16 micro-rotations is 12 units of ``z`` there, which
rounds to 0x2001, the value that the model and the RTL give.

2.8 Loop filter
---------------

The determinant phase falls by one turn for each sample (half a symbol) of
timing delay. The loop error ``e`` is therefore minus the phase, a signed
16-bit fraction of one sample. The proportional and integral gains are
``2^-KP`` and ``2^-KI``, with KP and KI from 0 to 16. A gain of 1 aligns
``e`` with the top 16 bits of the 32-bit word. For each delivered spectrum,
in order, the filter computes the following.

::

   e       = (-phase) mod 2^16, read as signed 16-bit
   term(K) = (sext32(e) << (16 - K)) mod 2^32
   integ   = (integ + term(KI)) mod 2^32
   word    = (integ + term(KP)) mod 2^32
   tp_phase = word[31:8]

The output word uses the updated integrator. The integrator resets to 0 and
wraps at 32 bits. ``tp_phase`` is the sampling-phase correction in units of
2^-24 of a sample, modulo one sample. A zero-determinant spectrum still
updates the loop, with ``e = 0``, and still gives ``tp_valid``. The sign makes
the loop a negative feedback loop, which the model's closed-loop test shows by
locking from an offset.

A frozen spectrum (section 3) leaves ``integ`` and ``tp_phase`` unchanged. It
still gives exactly one ``tp_valid`` at the usual latency, and its word
repeats the previous one. It is counted in SPECTRA, and PHASE reads the
repeated word. ZERO_DET, DROPPED and RING_MAX do not depend on the freeze.
The first spectrum that is not frozen computes its word from the held
integrator, as above.

In the loop filter the frozen code of the descriptor (KI = 31) is registered
in ``term_freeze`` beside the zero flag ``term_zero``. One select,
``term_valid`` and not ``term_freeze``, loads both ``integ`` and
``tp_phase``, while ``tp_valid`` and ``zero_det`` still follow
``term_valid``. The select is merged into the D logic of both registers and
adds no clock gate. A gate on
``tp_phase`` would move its 24 port registers in the tree, against the port
skew bound of 47.05 ps (section 8.6).

Release 1.1 has no freeze, and every delivered spectrum updates the loop.

3 Framing and configuration
===========================

A burst is accepted at a beat with ``sp_valid`` and ``sp_first`` high while
the active enable bit is 1 (beat 0). Beats 1 to 15 follow on consecutive
cycles with ``sp_valid`` high and ``sp_first`` low. A burst that is cut
(``sp_valid`` low before beat 15) or restarted (``sp_first`` high in beats 1
to 15) is dropped whole and counted. The interface gives the full rules.

Each accepted burst latches the active configuration (start, size, KP, KI and
freeze) into a descriptor at its ``sp_first`` edge. The descriptor travels with
the spectrum through the ring, fetch, lanes, accumulators and loop filter. A
commit therefore never splits a spectrum. A commit taken at the same edge as
``sp_first`` applies from the next burst. The model applies one configuration
per spectrum, the one active at its ``sp_first``.

The configuration is written into shadow registers in the ``pclk`` domain and
committed to the active configuration in the core (section 7). The reset values
of both are enable 0, freeze 0, start 0, size 64, KP 2 and KI 6. Clearing the
enable bit stops new bursts only. An accepted burst and the spectra in flight
are completed and delivered.

The freeze bit holds the timing loop while the chromatic-dispersion stage
re-acquires after a change of its dispersion estimate. Its spectra in that
interval are valid bursts with a wrong timing tone. They are accepted as
usual, and each gives a word that repeats the held phase (section 2.8), so
the interpolator still receives one word per spectrum. A burst whose beat 0
follows the commit's take is frozen, and the bursts before it are not.

The descriptor has no separate freeze flop. The active configuration codes a
frozen set as KI = 31, a gain that a commit never accepts, and the loop
filter reads a descriptor with KI = 31 as frozen. The shadow set keeps its
own KI, which the next commit with freeze 0 makes active again.

Release 1.1 has no freeze bit. Its host can only clear the enable bit, which
also stops the words that the interpolator expects once per spectrum.

4 Pipeline, latency and throughput
==================================

4.1 Latency
-----------

Latency is counted from the edge that samples beat 15 at the port (edge
``N``) to the edge after which ``tp_valid`` is high (edge ``N + L``), with a
64-pair window. The specification's limit is ``L <= 38 + 64/LANES`` cycles,
which is 54 at four lanes. The stability margin of the timing loop sets it.
The next table gives the pipeline as built at four lanes. The front-end
figure comes from the fetch cycle simulation and the back-end figures from the
unit benches.

.. table:: Latency, 64 pairs, LANES = 4

   =====================================================  ======
   Step                                                   Cycles
   =====================================================  ======
   SRAM write of beat 15, second-half read into the
   word buffer, select, aligner and operand register      5
   Remaining window cycles, ``ceil(64/LANES) - 1``        15
   Lane multiply and complex combine                      1
   Adder tree across lanes                                1
   Last accumulation                                      1
   Rounding                                               1
   Determinant (operand register, two multiplier
   stages, subtraction)                                   4
   Normalization                                          2
   Arctangent (fold and eight double iterations)          9
   Loop filter                                            1
   Output register                                        1
   **Total**                                              **41**
   =====================================================  ======

The fixed part is 25 cycles against the 38 that the limit allows. When the
first window cycle needs pairs from two second-half words (``s mod 16 >
16 - LANES``, so 13 or more at four lanes), the second word is read one cycle
later and the lane run starts one cycle late, which gives 42. The remaining
cycles cover the spacing bubbles of section 4.3 for narrow windows and any
stage that timing closure adds. The workload run of the bench starts its
windows at ``s = 61`` (``s mod 16 = 13``) and reports the largest latency as
``FIGURE latency_cycles``, which is 42 in the sign-off bench check.

4.2 Throughput
--------------

The bus delivers at most one spectrum every 16 cycles, and the block sustains
one timing word every 16 cycles with back-to-back bursts and 64-pair windows,
for the following reasons.

* The first-half words of a spectrum are read in the 8 cycles of its own
  second half and the second-half words in the 8 cycles after its last beat
  (section 5.3). A window touches at most 5 words of each half, which leaves
  3 free cycles in each read phase, and the phases of consecutive spectra
  never overlap.
* The lanes need ``ceil(64/LANES)`` cycles, at most 16. The late start of
  section 4.1 shifts a lane run but does not lengthen it, because the next
  spectrum's second-half words are already read when its run begins.
* After the accumulators each unit is busy for at most 9 cycles per spectrum,
  less than the 16 between spectra.

The bench reports the sustained cycles per delivered word at full load as
``FIGURE cycles_per_spectrum``, which is 16.00 in the sign-off bench check.

4.3 Back-end spacing
--------------------

The serial determinant and the iterative arctangent are each busy for up to 9
cycles per spectrum and have no input queue. The fetch therefore spaces
consecutive spectra so that their window sums are at least 9 cycles apart (the
``lane_last`` pulses of the lane bus at least 9 cycles apart). With equal
windows the spacing follows from the bus rate. When a narrower window follows a
wider one, for example a 1-pair window after a 64-pair window, the fetch
inserts bubbles before the narrow window's lane run. A narrow spectrum then
ends its lane run no later than a 64-pair spectrum would, and its latency stays
within the limit. Consecutive ``tp_valid`` pulses are also at least 9 cycles
apart, because the back end has a fixed latency.

5 Memories and read schedule
============================

5.1 Memory map
--------------

Each SRAM holds one polarization of one half-spectrum. A word is 16 bins of 16
bits. The address is ``{slot[2:0], beat[2:0]}``, where ``beat`` is the burst
beat modulo 8. Each SRAM holds eight slots of eight words. The next table
gives the assignment.

.. table:: SRAM assignment

   ============  ==========  ============  ======================
   Instance      Bins        Polarization  Written in beats
   ============  ==========  ============  ======================
   ``u_mem_ax``  0 to 127    X             0 to 7
   ``u_mem_ay``  0 to 127    Y             0 to 7
   ``u_mem_bx``  128 to 255  X             8 to 15
   ``u_mem_by``  128 to 255  Y             8 to 15
   ============  ==========  ============  ======================

5.2 Writes
----------

The SRAMs are single-port, and a write can never wait, because the bus has no
backpressure. A beat is written one cycle after it is captured, to the pair of
SRAMs of its half. The slot is assigned at ``sp_first``. A dropped burst
releases its slot, and the next accepted burst overwrites it.

5.3 Read schedule
-----------------

The fetch reads only in cycles that no later traffic can take. With beat 15
captured at edge ``N``, the schedule of one spectrum is as the next table
shows.

.. table:: Write and read cycles of one spectrum

   ==========================  ======================  ====================
   Activity                    Edges                   SRAMs
   ==========================  ======================  ====================
   Write beats 0 to 7          ``N-14`` to ``N-7``     ``ax``, ``ay``
   Write beats 8 to 15         ``N-6`` to ``N+1``      ``bx``, ``by``
   Read first-half words       ``N-6`` to ``N+1``      ``ax``, ``ay``
   Read second-half words      ``N+2`` to ``N+9``      ``bx``, ``by``
   ==========================  ======================  ====================

Reads never meet writes, for the following reasons.

* The first-half SRAMs are read during the burst's own second half. No other
  burst can write in those cycles, because the bus carries this one.
* The second-half SRAMs are written only in beats 8 to 15 of a burst. A burst
  that starts after edge ``N`` reaches beat 8 no earlier than edge ``N+9``
  and writes it at ``N+10``. This holds for a cut or restarted burst too,
  because a restart returns the beat count to 0.

A bad burst next to a good one therefore never delays the good spectrum.
Each read phase reads only the words that the window touches, at most 5 of
the 8, in increasing word order.

5.4 Read buffers
----------------

Each of the four streams (``ax``, ``ay``, ``bx``, ``by``) has a read buffer of
256-bit words, which the aligner reads to build the lane operands. The SRAM
read data is written straight into its buffer entry at the edge after the
read, so there is no separate read register. Entries never move. Each buffer
is a ring with a write position and a one-hot read position, and each entry
sits behind its own clock gate, so no buffer flop needs a load multiplexer.
A lane cycle that uses two words moves the read position by two. The aligner
builds one 16-bin word from the current and the next entry, taking the bins
at or above the start offset from the current entry and the rest from the
next, and a one-hot pick gives each lane its bin. The entry and lane selects
are decoded one cycle early into registers.

With back-to-back bursts a first-half stream holds words of two spectra,
since the first-half words of spectrum ``n+1`` are read while spectrum ``n``
is still in its lane run. The fetch cycle simulation gives the largest
occupancy at four lanes as 7 words for a first-half stream and 5 for a
second-half stream, and the buffers are built to exactly these depths (5 and
4 at five and six lanes). The buffers total 2 x 7 + 2 x 5 = 24 words, 6,144
flops, at four lanes.

The fetch cycle simulation (``tests/fetch_schedule``) confirms the depths, the
absence of read and write collisions and the spacing of section 4.3. It covers
all starts, all gaps of 0 to 16 cycles between bursts, window changes between
spectra, and cut and restarted bursts.

5.5 Ring occupancy
------------------

The ring has eight slots, which absorb an acquisition burst of eight
back-to-back spectra. A slot is held from the write of its beat 0 until its
last window cycle, or until its burst is dropped. With ``LANES`` of 4 or more
the lanes keep up with back-to-back spectra, so occupancy stays low, and a
burst can never find its slot in use. An assertion in the RTL holds this in
all simulations, in place of an overrun path.

RING_MAX in STATUS is the largest number of slots held at once. With
back-to-back 64-pair windows it reads 3 at four lanes and 2 at six.

5.6 SRAM timing view
--------------------

The ``fakeram7_64x256`` Liberty is a typical-only view with a 218 ps read and
50 ps setup and hold. Its arcs are derated by 10% for the slow corner. Figures
that rest on this view (read paths, SRAM hold buffers, SRAM power) are
estimates.

6 Clocks, resets and modes
==========================

6.1 Clocks
----------

The block has two clocks, which are asynchronous to each other. The next
table gives their periods in each sign-off mode.

.. table:: Clocks

   ======  ========  ===================  =========  ===========  ===========
   Clock   Port      ``func``             ``shift``  Setup unc.   Hold unc.
   ======  ========  ===================  =========  ===========  ===========
   Core    ``clk``   941 ps (1.0625 GHz)  10 ns      28 ps        8 ps
   APB     ``pclk``  10 ns                10 ns      300 ps       8 ps
   ======  ========  ===================  =========  ===========  ===========

These are the only periods at which the block is specified. The core clock
is 136 GS/s over 128 samples per cycle. Timing is signed off
at SS, 0.63 V and 100 C with 5% OCV, and hold is also met at FF. The core
tree has a free-running part (``clk``) and a root-gated part (``clk_core``),
described in section 8.

6.2 Modes
---------

The next table lists the two modes and the static value of the scan controls
in each.

.. table:: Modes

   ========  =========  ===========  ========================================
   Mode      scan_en    scan_mode    Use
   ========  =========  ===========  ========================================
   func      0          0            Normal operation
   shift     1          1            Scan shift at 100 MHz on both clocks
   ========  =========  ===========  ========================================

``scan_en`` drives the test enable of all clock gates, which then pass the
clock in shift. ``scan_mode`` selects the port resets in place of the
synchronized resets, so that the tester controls them.

6.3 Resets
----------

Each domain has a reset input (``rst_n``, ``presetn``), asynchronous at
the port and active low. Each must be held for at least 3 ``pclk`` periods
(30 ns). It is synchronized in its domain by two flops and stretched, so
that the internal reset (``rst`` in the core, the APB reset in the ``pclk``
domain) lasts at least 4 cycles of its clock after the synchronized release.
Flops use synchronous active-high resets, because ASAP7 has no scan flop with
an asynchronous reset. Only control state, valid bits, the active
configuration, the integrator, the counters and the output registers are
reset, since a reset costs one gate on each datapath flop.

The next table gives what a reset of one domain alone does.

.. table:: Reset of one domain alone

   ============================  ===========================  ===================
   Item                          Core reset alone             APB reset alone
   ============================  ===========================  ===================
   Datapath, ring, fetch         Cleared                      Unchanged
   Integrator, ``tp_*``          Cleared to 0                 Unchanged
   Counters, RING_MAX            Cleared to 0                 Unchanged
   Active configuration          Reset values (enable 0,      Unchanged
                                 not frozen)
   Shadow registers              Unchanged                    Reset values
   Pending commit                Kept, requested again        Dropped if untaken
   CORE_RESET                    Set                          Cleared
   Snapshot copy (``pclk``)      Unchanged                    Cleared to 0
   ============================  ===========================  ===================

Spectra in flight at a core reset are lost and not counted. After a core reset
bursts are ignored until a commit sets the enable bit. No port accepts a
transfer while the logic behind it is in reset. During a core reset ``sp_*`` is
ignored and ``tp_valid`` is low, and while the APB domain is in reset no APB
transfer completes. Section 7 gives the APB outcomes while the core is in
reset.

A core reset also ends a freeze, since the active KI returns to 6. An APB
reset alone clears the shadow freeze bit but leaves a frozen active
configuration frozen. CTRL then reads freeze 0 while every word repeats, and
software finds the frozen loop in the active freeze bit of STATUS, which the
snapshot carries (section 7.3). Release 1.1 has no freeze bit.

7 Clock-domain crossings
========================

7.1 Structures
--------------

Three structures cross between ``clk`` and ``pclk``, all in ``ted_cdc``. The
commit and the snapshot use four-phase level handshakes (request and
acknowledge, each through a two-flop ``ted_sync``). Each domain's reset
reaches the far handshake ends through a synchronizer. Data cross only while a
handshake holds them still.

.. table:: Crossing paths

   ==========================  ===============  ============================
   Path                        Direction        Qualified by
   ==========================  ===============  ============================
   Commit request              pclk to clk      synchronizer
   Commit acknowledge          clk to pclk      synchronizer
   Shadow registers (26 bits)  pclk to clk      commit request
   Snapshot request            pclk to clk      synchronizer
   Snapshot acknowledge        clk to pclk      synchronizer
   Holding register (94 bits)  clk to pclk      snapshot acknowledge
   APB reset state             pclk to clk      synchronizer
   Core reset state            clk to pclk      synchronizer
   ==========================  ===============  ============================

The constraints declare the clocks asynchronous and bound each crossing path
by a data-path maximum delay of one core period (941 ps). Data therefore
settle well before the far side can see the request or acknowledge, which
takes at least two edges of the far clock.

The freeze bits cross in the existing structures. ``shadow_freeze`` reaches
the active KI under the commit request with the other ``shadow_*`` registers,
and ``hold_freeze`` reaches ``u_apb.copy_freeze`` under the snapshot
acknowledge with the rest of the holding register. Release 1.1 crosses 25
shadow bits and 93 holding bits.

7.2 Commit
----------

A write to COMMIT raises the commit request, and COMMIT_PENDING is set. The
core synchronizes the request and takes the commit in the cycle that it sees
it, whether or not spectra arrive. It copies the shadow registers into the
active configuration and raises the acknowledge. The APB side drops the request
when it sees the acknowledge, and COMMIT_PENDING clears when the acknowledge
has fallen again, and a new commit starts from an idle handshake. Writes to
CTRL, WINDOW, GAIN and COMMIT wait (``apb_pready`` low) while a commit is
pending. The shadow values are therefore stable whenever the core samples them.
The handshake ends and the active configuration run on the free clock, so a
commit is taken on a dark line.

The freeze bit is committed with the rest of the shadow set. When the shadow
freeze bit is 1, the commit loads 31 into the active KI in place of the
shadow KI, and when it is 0 the shadow KI is loaded as in release 1.1. The
legality check of a COMMIT is that of release 1.1. It still judges the shadow
KI, whatever the freeze bit holds.

A commit that the core has not taken when it is reset stays pending. The APB
side drops its request while it sees the core in reset, and raises it again
once the core is out of reset and its acknowledge has been seen low. The core
then applies the commit after its reset. A commit that the core took before the
reset is cleared by the reset like the rest of the active configuration. A
COMMIT write while the APB side sees the core in reset completes with
``apb_pslverr`` and changes nothing. A COMMIT of an illegal shadow set
(Amblygonite-TED interface, section 4.2) also completes with ``apb_pslverr``
and changes nothing.

7.3 Snapshot
------------

A read of STATUS raises the snapshot request. The core copies all status fields
into its holding register in one cycle and raises the acknowledge. The APB side
copies the holding register, which stays still until the request falls, and
completes the read. SPECTRA, EVENTS and PHASE read the copy of the last
snapshot, and the fields of one snapshot are coherent. A read of any core
register while the APB side sees the core in reset, or a STATUS read still
waiting when a core reset arrives, completes with ``apb_pslverr`` and read data
0.

The snapshot's freeze bit (``hold_freeze``) is decoded from the active KI
(KI = 31) when the snapshot is taken. Release 1.1 has no freeze bit in the
snapshot.

7.4 Reset crossings
-------------------

A handshake end that sees the far side in reset drops its line and ignores the
far line until it has seen it low again. No commit or snapshot is then lost,
doubled or left waiting, whatever the number of earlier handshakes. Each port
reset is held for at least 3 ``pclk`` periods. A pulse of that length is
sampled by at least two ``pclk`` edges. The ``pclk`` side therefore sees any
core reset, however short, and the faster core clock sees any APB reset.

8 Clock gating
==============

8.1 Structure
-------------

Clock gating is designed for the idle and tracking targets. Each gate is a
``ted_clock_gate``, which holds one ``ICGx1_ASAP7_75t_L`` with ``scan_en`` on
its test enable. The synchronized reset is ORed into each gate enable, and the
internal reset lasts at least 4 cycles. Gated flops therefore see a reset edge.
Register enables elsewhere become ICGs in synthesis. Yosys ``clockgate``
converts only enabled flops whose reset lies under the enable. Enabled
registers therefore carry the reset inside the enable. At least 90% of flops
are behind a gate.

A few flops run on the free clock ``clk``, as follows.

* The framing flags and beat counter of the capture unit
* The core ends of both handshakes and the active configuration
* The reset synchronizers and the root enable flop

8.2 Capture gates
-----------------

The 512-bit capture register is gated by eight ICGs of 64 bits each on the free
clock. Their enable is ``sp_valid`` and (the active enable bit or an accepted
burst in progress), ORed with reset. The second term keeps an accepted burst
capturing when the enable bit is cleared during it. Each gate sits at its leaf
level beside its 64 flops, so that ``sp_valid``, which arrives 375 ps after
the clock, meets a late clock at the gate.

8.3 Root gate
-------------

The root gate stops the rest of the core tree (``clk_core``). Its enable is a
flop on the free clock, placed next to the gate. The flop's input is the OR of
the following.

* ``sp_valid`` and the active enable bit, unregistered
* A burst in capture, a spectrum stored or being fetched, a spectrum in the
  back end
* A commit or snapshot handshake in progress
* The one-cycle event pulses (dropped burst, zero determinant, ``tp_valid``)
* Reset

The enable is registered, because the root gate's clock arrives early and the
port ``sp_valid`` could not meet it. Taking ``sp_valid`` unregistered into the
flop makes the gated clock pass the edge after beat 0 is captured, which is
the edge that writes beat 0 into the SRAM. A burst after an idle gap is
therefore written whole. The event pulses keep the clock running for the
counters when a unit drops its busy flag in the cycle of its last pulse.

8.4 Unit gates
--------------

Below the root gate each SRAM clock, each read buffer stream, each lane, the
accumulators, the determinant, the normalizer, the arctangent, the loop
filter and the status counters are gated separately. A lane gate stays open
for one edge after the lane goes idle, so that its product register loads the
isolated zeros and holds them. In the ``pclk`` domain the shadow registers and
the snapshot copy have gates too.

8.5 Clock tree budget
---------------------

The tree is built after scan stitching, and the SRAM clock pins hang on the
register tree behind their own gates. The ``clk`` registers fall into skew
groups. Each gate that the clock stage moves for useful skew (section 8.6)
heads a group of the registers below it, and every other ``clk`` register
belongs to the balanced group. The spread budget applies within each group,
and each moved group sits at a planned offset from the balanced group. The
next table gives the budget at SS, which the project's target check
measures on the routed database.

.. table:: Clock tree budget at SS

   ======================================  =========  ===========================
   Figure                                  Budget     Reason
   ======================================  =========  ===========================
   Mean ``clk`` register insertion         550 ps     5% OCV on the unshared tree
   Spread within each skew group           80 ps      hold buffers on scan paths
   Offset of a moved group against plan    20 ps      shift by routing and ECO
   SRAM clock against register mean        40 ps      50 ps SRAM hold, 10% derate
   ======================================  =========  ===========================

The offset of a group is its mean register arrival minus the mean arrival of
the balanced group. The clock stage measures the offset of each moved group
at its end, on the placement estimate, and lists every moved gate with its
register count and this planned offset. The target check fails when the list
is missing or holds a line that it cannot read, and when the registers below
a listed gate differ in number from the list. The 20 ps bound lies above the
largest shift from the clock stage to the routed database in run 11
(15.5 ps) and below the smallest step of one BUFx12 in a delay chain
(22.5 ps at SS in the clock stage of run 11), so that a group that gains or
loses a buffer level is caught. The spread of all ``clk`` registers holds
the offsets. It is reported at SS and FF but not judged.

The port budgets count from the mean register arrival, so a larger insertion
delay costs the ports nothing, but its 5% OCV adds to every path whose
launch and capture share only the root. The spread limits the hold misses
between neighbours in a scan chain, which are ordered by leaf clock net so
that few of them cross a gate. A shift path into or out of a moved group
also sees the group's offset, and the clock stage repairs hold on the shift
paths together with the functional paths. The reason for the budget is
therefore met when every path holds in mode ``shift`` at FF. In run 11 the
worst hold slack in that mode at FF is +11.2 ps (+13.6 ps on ``clk``),
measured on the final database and parasitics in a session that holds the
FF corner alone.

The next table gives the skew groups of run 11 at SS on its final database.
The clock stage of run 11 wrote no list of moved gates, so its planned
offsets were measured afterwards on its clock stage database, for the moves
that its log gives. The gate ``_92178_`` is a clock gate made by synthesis
below the determinant's unit gate.

.. table:: Skew groups of run 11 at SS

   ==============================  =========  ========  ========  ========
   Group                           Registers  Spread    Offset    Planned
   ==============================  =========  ========  ========  ========
   Balanced                            9,021  100.0 ps
   ``u_fetch.u_lane_gate.u_icg``         266  15.5 ps   -73.3 ps  -68.4 ps
   ``_92178_``                            76  3.3 ps     51.1 ps   65.0 ps
   ``u_ctrl.u_status_gate.u_icg``         92  3.2 ps     45.0 ps   60.5 ps
   All ``clk`` registers               9,455  132.0 ps
   ==============================  =========  ========  ========  ========

Run 11 meets the offset bound in every moved group but misses the spread
budget in the balanced group, at 100.0 ps against 80 ps. That spread was
85.3 ps on the placement estimate at the end of the clock stage, so most of
it comes from the tree as built, not from routing.

Release 2.0 replaces release 1.2 in a chip whose own clock was balanced to
release 1.2's register means. Each clock's mean register arrival must
therefore stay within 10 ps of release 1.2's at SS and at FF, as the target
check measures it on the final database. The next table gives release 1.2's
means, measured in run 34.

.. table:: Register means of release 1.2

   =========  ========  ========
   Clock      SS        FF
   =========  ========  ========
   ``clk``    434.5 ps  254.8 ps
   ``pclk``   150.6 ps   88.3 ps
   =========  ========  ========

The clock stage trims each clock's root towards these means once the tree is
built. It estimates the routed mean from its own measurement and the offset
from the same point of the clock stage to the final database in run 34
(-28.4 ps and -14.8 ps for ``clk``, -8.2 ps and -3.6 ps for ``pclk``, at SS
and FF). Where a mean would end more than 5 ps short, it puts a ``BUFx12``
beside the port to drive the port wire, with the delay cells ahead of it that
miss the least at the worse corner, each measured in place at both corners.
The trim can only add delay, so a mean that would end long is reported.

8.6 Useful skew and leaf nets
-----------------------------

The lane multiply is the longest stage, and its operand registers in the
fetch sit behind the fetch's lane gate, deeper in the tree than the lane
gates that clock the products. Run 10 missed setup by 47 ps there, of which
110 ps was this skew. After the first setup repair, the clock stage
therefore moves leaf gates (gates with no gate or SRAM below them) as
follows.

* A gate whose registers launch into setup misses is moved up the tree, one
  buffer at a time, while what its registers and its enable capture keeps
  10 ps of slack.
* A gate whose registers capture setup misses takes up to four delay
  buffers at its clock input, while what its registers launch keeps
  positive slack.
* A gate that clocks a register on a port path is not moved, since the port
  budgets count from the mean register arrival.

The registers of a moved gate are offset from the balanced tree on
purpose, and the spread of section 8.5 includes these offsets. The clock
stage gives each move in its log and counts them in its report.

The SRAM inputs need 50 ps of hold, and run 10 missed it by up to 15.6 ps
at FF once routed. The flow's stages therefore ask more hold at the SRAM
clock pins than the sign-off modes: 20 ps more up to routing and 15 ps more
after it, where the ECO's reroute moves the wires again, up to release
1.0.1, and 12 ps and 5 ps from release 1.1, sized from run 27's routed
layout (run 30). From release 1.1 the flow also refers the hold of
``sp_*`` and the core scan inputs, once the tree is built, to the register
nearest the mean arrival at FF among those that reach no later than the
mean at SS, 5 ps ahead of it, where it had referred them to the two-corner
mean 25 ps ahead of it.

Only paths from registers count at a gate's enable when a move is judged.
The reset port reaches the enables under a maximum delay with no clock at
its end, which a move of the gate leaves as it is; counted, it had held the
fetch's lane gate in place in the first trial of the current clock stage.

Leaf nets whose registers span more than 40 um (half the perimeter of
their box) are split across their long side: a copy of the leaf buffer, on
the same input and so at the same depth, drives the upper half of the
registers from their centre, so that the clock slew at the typical corner
stays under 60 ps.

In run 11 the registers and clock buffers did not move between the end of
the clock stage and the final database. Its long leaf nets came from the
tree builder's placement of the leaf buffers on its H-tree taps, up to
55.7 um from the centre of their registers, and the leaf nets take the
signal layers, since the router's clock layer range applies only to the
nets above the leaves. The clock stage therefore moves every leaf buffer
that stands more than 10 um from the centre of its registers to that
centre, before the first legalization and again after the hold repair's,
when only the moved buffers are legalized and every other cell is held.
The long wire is then the one above the leaf buffer, which has one load.
The clock stage reports the widest leaf net box and the worst register
clock slew at SS after the last legalization.

The tree builder hangs the root gate on a leaf of the port's own tree,
three buffers below the port, and pads that tree's other loads to the depth
of the gated core below it. The clock stage moves the root gate onto the
root buffer's output, and the branch balance then trims each delay chain by
as many buffers as its registers lag the mean arrival of the other
registers below the chain's input, or of all the clock's registers for a chain above
every gate.

The branch balance only removes buffers, so registers that the tree
builder clocks early stay early. Each gate of ``clk`` with no SRAM below
it, whose registers (with those of the gates below it) lead the register
mean at SS, takes one BUFx12 at its clock input for each 24 ps of lead,
rounded, at most four. The gates are taken from the root down, so that a
gate below a padded one is judged with its new arrival. The gates are
padded once before the branch balance and once after it. The branches are
balanced again after the leaf buffers move, since a centred leaf buffer
lengthens the wire above it.

Registers on port paths must arrive within 5% of the period of the
register mean (47.05 ps). A chain of delay buffers above several gates
cannot bring one of them back alone, so a gate of port registers whose
registers lag the mean by more than half the step of the buffer that
drives it moves up the tree past that buffer, one at a time, at most four.

Each SRAM branch takes a BUFx12 beside its gate, which drives the wire to
the SRAM, and a second, which gives one buffer's step. A branch that then
leads the register mean takes one more buffer for each whole step of lead.
A branch more than half a step after the mean loses its second buffer.
The stage judges this on its own estimate: ``u_mem_ax``'s gate stands late
in the tree and 119 um from its SRAM, and with two buffers its branch came
41.9 to 45.7 ps after the mean at SS on the clock stage's estimate in runs
13, 14 and 18, against the 40 ps of section 8.5. Routed, the same branch
of run 18 came 2.7 ps after the mean, so the estimate of that long wire is
pessimistic and the rule moves the SRAM about one step ahead of the mean
once routed.

9 Scan
======

The block has full scan in mode ``shift`` at 100 MHz. Flops are swapped to
``SDFHx1`` after floorplan and stitched by placement after global placement.
Each chain takes a stripe of the core and runs through it in bands of rows,
and the flops of each leaf clock net run together in that order, so that few
shift paths cross between clock gates. There are nine chains, as the next
table shows.

.. table:: Scan chains

   ==========  ============  ================  =================
   Chains      Clock         Scan in           Scan out
   ==========  ============  ================  =================
   0 to 7      ``clk``       ``scan_in[7:0]``  ``scan_out[7:0]``
   8           ``pclk``      ``scan_in[8]``    ``scan_out[8]``
   ==========  ============  ================  =================

The eight core chains are balanced to within one flop. No chain mixes clocks.
No chain ends on the first stage of a synchronizer, because that flop must keep
its short, lightly loaded connection to the second stage, which gives the
synchronizer its resolution time. The scan ports are declared in the RTL, with
``scan_out`` tied low and ``scan_in`` unread until stitching. A scan shift
simulation through all nine chains checks the stitched netlist.

Release 1.2 adds four flops to the chains of release 1.1 without stitching
them again. Each core flop heads the shortest core chain at the time, so that the core
chains stay within one flop of each other, and both ``pclk`` flops head chain
8. A new flop stands between the ``scan_in`` buffer and the first flop, so no
functional net takes a scan load. Inserted after its nearest member instead,
``hold_freeze_reg`` loaded ``u_det.ad_low[4]_reg`` and cost 11.1 ps of setup
on ``u_det.first_im``. The next table gives the chain
lengths of both releases.

.. table:: Scan chain lengths

   ==========  ====================  ===========  ==============================
   Chains      Release 1.1 (run 31)  Release 1.2  Flops added
   ==========  ====================  ===========  ==============================
   0           1,182                 1,183        ``hold_freeze_reg``
   1 to 3      1,182                 1,182
   4           1,181                 1,182        ``u_loop.term_freeze_reg``
   5 to 7      1,182                 1,182
   8           137                   139          ``shadow_freeze_reg``,
                                                  ``u_apb.copy_freeze_reg``
   **Total**   **9,592**             **9,596**
   ==========  ====================  ===========  ==============================

Release 2.0 stitches its chains afresh. Chain 3 has 1,183 flops, the other
core chains 1,182 and chain 8 139 (run 36), and the 108 spare flops are on
no chain (section 16.1).

10 Floorplan
============

10.1 Outline
------------

The outline is a rectangle with height H = 1.4 W, sized for 54% starting
utilization. Starting utilization is the synthesized standard-cell area, with
all flops counted at the size of ``SDFHx1``, plus the four SRAMs, over the core
area, before placement adds buffers. The scan swap follows floorplan, and the
outline is computed as if it had been done.

::

   A_core = (A_cells + 4 x 33.25 um x 46.8 um) / 0.54
   W      = sqrt(A_core / 1.4)
   H      = 1.4 W

With the estimate of about 6,500 um2 of cells and 6,224 um2 of SRAM, the core
is about 130 um by 182 um. Releases 1.0 to 1.2 computed the outline from the
synthesis of their own RTL, and release 1.2 has a die of 141.156 um by 197.640
um with a core of 138.996 um by 195.480 um, inset 1.08 um.

Release 2.0 replaces release 1.2 in a chip that was closed on it, so its die
and core are fixed at release 1.2's figures and are no longer computed from
synthesis. Its rows, SRAM places and orientations, signal pins (shape, layer,
edge and order), M8 and M9 straps and supply pins equal release 1.2's. The
reference is release 1.2's footprint (``constraints/ted_footprint.def``),
which holds the die, rows, tracks, SRAMs and pins of run 34's final database
and is generated from it by ``flow/footprint.py``. The floorplan places every
signal pin from it, and the sign-off configuration's frozen check holds ports,
pins, pin order and outline to it.

10.2 SRAMs
----------

The SRAMs form two columns of two along the north edge, flush with the west,
north and east core edges, because rows narrower than 14 um get no taps. Their
signal pins lie on M4 along one side edge of the macro. Read data occupy the
lower 12.3 um of that edge, write data the middle, and address, write enable,
chip enable and clock the top. The pins face a central memory channel, about 60
um wide (130 um less two columns of 33.25 um). In each column the lower SRAM is
mirrored in y, so that the read-data pins of both meet at the middle of the
column. The next table gives the placement.

.. table:: SRAM placement

   ============  ============  ============  ===========
   Instance      Column        Position      Orientation
   ============  ============  ============  ===========
   ``u_mem_ax``  West          Upper         MY
   ``u_mem_ay``  West          Lower         R180
   ``u_mem_bx``  East          Upper         R0
   ``u_mem_by``  East          Lower         MX
   ============  ============  ============  ===========

Every SRAM is placed so that its M4 pins lie on M4 tracks. A macro mirrored in
y moves its pins by 0.024 um against the track grid, and each orientation is
given a separate offset. Each capture flop drives one SRAM pin on each side of
the channel (X bins to ``u_mem_ax`` and ``u_mem_bx``, Y bins to ``u_mem_ay``
and ``u_mem_by``).

10.3 Placement regions
----------------------

The channel holds the capture register, the write drivers, the read buffers,
the aligners and room for about five hold buffers on each SRAM input. The
south part of the core holds the lane array beneath the channel's mouth, the
accumulators and back end toward the east edge, and the APB slave, crossings
and control at the south edge beside their pins.

10.4 Pins
---------

The next table gives the pin edges. Signals route on M1 to M7.

.. table:: Pin placement

   ======================  =====  ========================================
   Ports                   Edge   Placement
   ======================  =====  ========================================
   ``sp_*`` (514)          West   Below the west column, and beside it
   ``tp_*`` (25)           East   Below the east column
   ``clk``, ``rst_n``      South  Middle
   APB (83)                South  Beside the APB slave
   Scan (20)               South  Beside the APB pins
   ======================  =====  ========================================

The ``sp_*`` pins that lie beside the west column use M6, which passes above
the SRAM obstruction (M1 to M4). ``clk`` sits on the M5 track nearest the
middle of the south edge, since an off-track pin broke M5.S.1 in run 10. From
release 2.0 on, every pin is placed from release 1.2's footprint (section
10.1), so these rules describe how release 1.2 placed them.

11 Power grid
=============

The power mesh is on M8 (horizontal straps) and M9 (vertical straps). Below
it the grid has only the M1 and M2 followpins along the rows, the via stacks
that join them to M9, and a macro grid that joins each SRAM's M4 supply pins
to the M9 straps above it. The via stacks are kept narrow so that they block
little of M3 to M7. Signals never use M8 or M9.

The block's supply pins (VDD, VSS) are its M8 and M9 straps. They are fed
only at their ends on the die edge, M9 at the north and south edges and M8 at
the west and east edges, which is where a chip grid meets a macro that uses
the top layers itself. Feeding the straps over their whole length from above
would hide the drop. Static IR drop is held to 3% of the supply on each rail,
with 4 mW for each active SRAM. The total current was planned at about
57 mA, of which 23 mA are the four SRAMs at 0.7 V. About 45% of M9 carries
the two rails. The sign-off configuration feeds each rail at the die-edge
ends of its straps only, 92 points on VDD and 96 on VSS, which
``flow/supply_sources.tcl`` writes from the power grid database. On the
final database of run 11 the sign-off IR check gave 2.00% on VDD and 1.29%
on VSS with these feed points, against 1.01% and 0.62% with the straps fed
over their whole length. Run 18's sign-off took 51.3 mW at TT (about
73 mA), of which the four SRAMs drew 23.7 mW (5.9 mW each, more than the
4 mW planned), and gave 2.05% on VDD and 1.26% on VSS. The SRAM figures
are estimates, since the SRAM has a typical-only model.

12 Budgets
==========

12.1 Cells and flops
--------------------

The next table gives the estimate by unit at ``LANES`` = 4.

.. table:: Cell estimate by unit, LANES = 4

   ================================================  ======  ======
   Unit                                              Flops   Cells
   ================================================  ======  ======
   Capture and ring                                  650     2,300
   Read buffers and aligners                         6,700   11,000
   Lanes (64 multipliers)                            1,400   16,000
   Accumulators                                      300     3,000
   Determinant, normalizer, arctangent, loop filter  600     8,000
   APB, crossings, control                           450     1,700
   **Total**                                         10,100  42,000
   ================================================  ======  ======

The first synthesis is expected at 42,000 to 45,000 cells, the upper figure
allowing for clock gates, enable logic and glue that the unit estimates leave
out. Each further lane adds about 4,700 cells.

12.2 Placed count and LANES
---------------------------

The planned size of the block is about 64,500 placed cells at ``LANES`` = 4,
the count of release 1.1 (run 31: 64,549 cells without taps, fillers and the
four SRAMs). It replaces the planned size of about 70,500 cells of release 1.0
(run 11: 70,490) and the first plan of about 50,000 cells, which took 42,000
to 45,000 synthesized cells and about 9,000 cells added by the layout. Both
runs synthesized 51,602 cells. The next table gives the origin of every cell
of the two final databases, as ``make breakdown`` counts it from the stage
databases and reports.

.. table:: Placed cells by origin, runs 11 and 31

   ===============  ==============================================  ==========  ==========
   Stage            Cells                                           Run 11      Run 31
   ===============  ==============================================  ==========  ==========
   Synthesis        Synthesized cells kept                          50,714      51,577
   Placement        Buffers kept by timing-driven global placement  10,127      0
   Placement        Port buffers                                    572         609
   Placement        Slew and capacitance repair                     137         3,859
   Placement        Setup repair (buffers and clones)               203         652
   Scan stitching   ``scan_en`` tree and its repair                 395         281
   Scan stitching   Scan input buffers                              9           9
   Clock stage      Tree buffers                                    1,319       1,342
   Clock stage      Dummy loads of the tree builder                 875         886
   Clock stage      Latency, SRAM clock, leaf split, early-gate     122         126
                    pad and useful-skew buffers
   Clock stage      Setup repair (buffers and clones)               446         916
   Clock stage      Hold repair                                     4,994       3,411
   Global route     Slew, setup and hold repair                     226         471
   ECO              Hold repair                                     351         410
   **Total**                                                        **70,490**  **64,549**
   ===============  ==============================================  ==========  ==========

Release 1.1 keeps global placement's repair virtual and sizes the flow's hold
margins from a routed layout (section 8.6). Without the placer's buffers the
repair after placement found 1,231 nets over the slew limit and 228 over the
capacitance limit at SS and put 3,859 buffers on them: 826 on the capture
data, each bit of which reaches two SRAMs, 1,406 on the fetch's rotate and
pick selects, each a flop with 64 loads, and 213 behind the capture
registers. The synthesized buffers that run 11's placer removed stay. The
rest of this section up to the area recovery table describes run 11.

Synthesis gave 51,602 cells, against the 42,000 to 45,000 of section 12.1. The
layout removed 21 tie cells at scan insertion and 867 synthesized buffers,
whose nets placement buffered again.

Global placement is timing-driven. At each of its two timing steps the placer
repairs slew, capacitance and long wires, then rebuffers every driver for
timing, and it keeps the result. In run 11 its first repair found 1,072 nets
over the slew limit, 105 over the capacitance limit and 44 long wires, and
inserted 2,848 buffers, which the rebuffering then rebuilt. The 10,127 buffers
that remain therefore have no single cause. Of them, 6,625 lie on nets of two
to four loads and 49 on nets of more than 64 loads.

In run 11 the repair after global placement reported 72 nets over the slew
limit and none over the capacitance limit, and no long wire. All of its 137
buffers are therefore slew buffers, 130 of them on the SRAM write data. Before
the repair the timing check listed 54 nets over the limit, and the repair put
105 buffers on them and 32 on nets that only its own estimate found over it. No
fanout limit is set. This split comes from a placement of run 11's inputs with
the placement stage's counting, which gave the same 137 repair buffers and 572
port buffers as run 11, whose own placement predates the counting. The
``scan_en`` tree reaches all 9,664 scan-enable pins of flops and clock gates.

Hold repair added 5,431 buffers in three steps of run 11. The next table gives
them by the endpoints behind each buffer, traced through the buffers that
follow it and up to four logic cells.

.. table:: Hold buffers by endpoint, run 11

   ===================================  ===========  ============  =====  =====
   Endpoint                             Clock stage  Global route  ECO    Total
   ===================================  ===========  ============  =====  =====
   SRAM inputs, nearly all write data   2,885        3             3      2,891
   Capture registers, from ``sp_data``  1,854        60            66     1,980
   Other register data inputs           98           2             11     111
   Scan inputs (shift paths)            111          18            264    393
   Several of the above                 46           3             7      56
   **Total**                            4,994        86            351    5,431
   ===================================  ===========  ============  =====  =====

The write data into the SRAMs leaves the capture registers through one gate
and takes about 5.6 buffers a bit. The SRAM asks 50 ps of hold, and the flow
asked 20 ps more at the SRAM clock pins in run 11 (section 8.6). This hold is repaired at
the clock stage on estimated wires. Once routed in run 11, the write-data
inputs keep a median hold slack of 77 ps in the flow's mode (10% of them under
45 ps), while a hold buffer adds about 12 to 28 ps at FF. The capture
registers take about 3.9 buffers a bit on their own inputs, because ``sp_*``
is budgeted with a minimum input delay of 0 ps at the mean register arrival. A
capture register's hold time (about 11 ps at FF), the hold uncertainty and the
late arrival of its clock under the 5% derate therefore all fall on the short
path from the pin. The first plan expected 5,300 buffers at the SRAM inputs,
2,000 on shift paths and none on the spectrum inputs. Of the 393 on shift
paths, 219 were added by the ECO in the fetch's read buffers, which sit behind
24 entry gates.

The first plan chose ``LANES`` from 4, 5 and 6 as the value whose projected
placed count (synthesized cells plus about 9,000) lies nearest 50,000. Four
lanes is also the smallest value that sustains one 64-pair spectrum every 16
cycles (section 13), so the corrected size leaves the choice as it is. Each
further lane adds about 4,700 synthesized cells with the buffers that come
with them. The design is neither padded nor cut to meet the first plan.

The next table lists the buffers of run 11 that a change at their cause
could remove, the estimate made from run 11 for each, and what release 1.1
measured. The measured counts compare run 31 with run 29 (release 1.0.1,
whose layout differs from run 11's only in the clock stage's pad pass) in
the final database, except where a trial is named.

.. table:: Area recovery

   =============================  ====================================  ========  ===================================
   Buffers                        Change at their cause                 Estimate  Release 1.1
   =============================  ====================================  ========  ===================================
   Kept by timing-driven global   Global placement with virtual         7,300     Taken: 10,127 placer buffers
   placement                      repair, so that the repair after                replaced by 3,859 repair and 440
                                  placement buffers only what the                 more setup buffers after placement
                                  placed design needs
   Hold on the capture            Hold margin on ``sp_*`` sized from    1,980     Taken: clock stage 2,821 to 1,977
   registers' inputs              a routed layout (section 8.6)                   (run 30 counts); 10 ps less saved
                                                                                  148 more (run 32, trial E)
   Hold on the SRAM write data    Hold margin at the SRAM clock pins    1,600     Taken: clock stage 2,270 to 1,074;
                                  sized from a routed layout                      repaired at global route instead,
                                                                                  it came back whole (trial F)
   Hold on the capture            Capture registers clocked earlier     none      Not taken: 431 fewer on ``sp_*``,
   registers' inputs              within the port skew bound                      369 more at the SRAMs, port lead
                                                                                  41.5 ps of 47.05 (trial G)
   Dummy loads of the clock tree  Tree built without dummy loads        875       Not taken: 882 fewer tree cells,
                                                                                  546 more hold buffers, port lag
                                                                                  35.2 ps (run 30, trial D)
   Hold on scan shift paths       Chains reordered by the built tree's  393       Not tried: 89 shift hold buffers
                                  leaf buffers after the clock stage              at the clock stage of run 31
   =============================  ====================================  ========  ===================================

Release 1.1 therefore ends at 64,549 cells, 6,170 under release 1.0.1 and
4,549 over the 60,000 that it aimed at. What holds the count there is the
design and its floorplan, not a margin of the flow:

* The synthesized cells (51,577 kept) are 6,500 to 9,500 over the first
  estimate of section 12.1, and the RTL is frozen.
* The capture data drives one SRAM on the west side and one on the east
  side for every bit (sections 5.1 and 10.2), about 105 um apart, and
  takes 826 slew buffers. The fetch's rotate and pick selects are flops with 64 loads
  each and take 1,406.
* On an ``sp_*`` hold path at FF the capture register's late clock comes
  about 47 ps after the reference register's early clock under the derate,
  and its hold time and the uncertainty add 11 ps, while a hold buffer adds
  15 to 28 ps, so about three buffers stand on each input. An earlier capture clock moves that delay
  to the SRAM write data, which the same registers launch.

A minimum input delay on ``sp_*`` that the sender guarantees, a floorplan
that puts each capture bit's two SRAMs on one side, or an RTL that
registers the selects closer to their loads would remove more. Each
changes the interface, the floorplan or the RTL, and none is planned.

Release 2.0 plans about 65,000 to 65,500 placed cells, the 756 spare cells
of section 16.1 among them. Its layout (run 36) has 65,661: 64,905
functional cells, 327 more than release 1.2's 64,578, and the spares. Its
placement of the merged netlist started 10 ps worse than release 1.1's, so
the clock stage added 379 more setup repair cells and 334 more hold buffers,
while global routing needed 162 fewer repair cells. The run record of run 36
gives the cells by origin against release 1.2.

12.3 Threshold voltages
-----------------------

Flops and clock buffers are LVT. SLVT is used only where timing needs it, and
is limited to 35% of cells as a requirement. LVT is unrestricted.

12.4 Power
----------

Power is standard-cell power at the typical corner, from bench activity at
each load. The next table gives the targets.

.. table:: Power targets

   ==========  ===============================================  ============
   Load        Traffic                                          Target
   ==========  ===============================================  ============
   Full        One spectrum every 16 cycles, 64 pairs           Reference
   Tracking    One spectrum every 256 cycles, 32 pairs          <= 20% full
   Idle        No spectra                                       <= 12% full
   ==========  ===============================================  ============

Leakage at the typical corner is well under 1% of full-load power. The idle
ratio is therefore set by the clock tree above the gates, the ``pclk`` domain
and the free-running flops (fewer than 200). Tracking adds one spectrum in 256
cycles with half the pairs, less than 1/16 (6%) of full-load activity. The
tracking ratio is thus the idle ratio plus less than 6%. Lane gating and
operand isolation keep idle lanes from toggling. The measured ratios come from
the workload, tracking and idle runs, and have not been measured yet.

12.5 Timing risks
-----------------

The paths that are expected to limit timing at 941 ps, SS and 5% OCV are
listed below, with estimates before placement.

* The double CORDIC micro-rotation (about 800 ps)
* The lane multiply with its operand isolation (about 670 ps)
* ``sp_valid`` into the capture ICGs (375 ps of input delay)
* The read path from the derated SRAM (estimate, section 5.6)
* The two-stage 18x18 complex multiply of the determinant

13 Measured figures
===================

The next table gives the figures of the first synthesis and placement (run
01) and of the current RTL (run 04), both at ``LANES`` = 4, which is the
smallest value that sustains one 64-pair spectrum every 16 cycles. Both
projections lie far over the 50,000 placed cells of the first plan, so
``LANES`` = 4 is the value nearest it. The run records in runs/ give the
causes and the changes between the runs.

.. table:: Measured figures, LANES = 4

   ===============================================  ==============  ==============
   Figure                                           Run 01          Run 04
   ===============================================  ==============  ==============
   Synthesized cells                                70,744          51,395
   Synthesized flops                                10,358          9,592
   Standard-cell area with ``SDFHx1`` flops (um2)   10,381          8,505
   Projected placed cells (synthesis + 9,000)       79,700          60,400
   Placed cells, before the clock tree              83,359          61,538
   Core outline W x H (um)                          148.3 x 208.4   139.0 x 195.5
   Die outline W x H (um)                           150.4 x 210.6   141.2 x 197.6
   Starting utilization                             53.7%           54.2%
   ===============================================  ==============  ==============

The first routed layout (run 09) holds 68,408 cells with a cell area of
10,287 um2. It contains 2,373 clock tree cells and about 3,450 hold buffers,
against the 2,000 shift-path buffers and 5,300 SRAM input buffers that the
first plan of section 12.2 foresaw. Run 11, the first to meet setup and hold, holds
70,490 cells with a cell area of 10,457 um2, of which 2,311 are clock tree
cells and 5,431 hold buffers (4,994 after the tree, with the SRAM inputs'
extra margin of section 8.6, 86 after global routing and 351 in the ECO).
Section 12.2 gives all of its cells by origin.

14 Verification
===============

The reference model (``model/ted_model.py``) implements sections 2 and 3 and
comes before the RTL. Its tests (``model/test_ted_model.py``) cover the
directed cases of section 2.7, the loop filter over gains and integrator wrap,
and a closed-loop run that locks from an offset. ``model/make_vectors.py``
writes the test vectors in ``tests/cases/``, which the bench reads.

The self-checking bench is written from this specification and the
interface. It has the runs ``workload``, ``tracking``, ``idle``,
``acquisition``, ``windows``, ``apb``, ``reset_core``, ``reset_apb``,
``framing``, ``review``, ``model`` and ``random`` (``+test=NAME``). The
workload run sustains full load, gives the activity for power and prints the
figures of section 4 with ``FIGURE lanes``, the value read from the ID
register.

The fetch cycle simulation (``tests/fetch_schedule``), a four-state power-up
run in Icarus in which no control output is unknown after reset
(``tests/four_state``), and a scan shift simulation through all chains
complete the checks. The scan shift simulation (``tests/scan_shift``) shifts
a pattern through all nine chains of the final netlist in Icarus and checks
each chain's length, inversion and the absence of unknowns. The power check
(``tests/power``) runs the bench's workload, tracking and idle loads on the
final netlist and gives the idle and tracking ratios at the typical corner.
The target check (``flow/check_targets.tcl``) measures the share of gated
flops, the SLVT share and the clock tree budget of section 8.5. The design
is flat, so no timing across levels is needed. The design review names the
test or run that covers each finding.

14.1 RTL freeze
---------------

The RTL is frozen as it stands after run 09, which is the RTL of commit
eee973f. From then on an RTL change needs a reason from a report, a review
or a failing test, named in its commit. One change has been made since. Each
accumulator entry has its own generate block, so that its registers keep
their names through synthesis (commit 917bd59, for the rtl check of run
10, which matched the registers of its unpacked arrays to the wrong bits).

Release 1.2 left the RTL of the tree as it was and added its loop freeze as
a patch, applied to a copy (section 15). Release 2.0 merges that patch into
the RTL, the model and the bench. Its only other RTL change is
``ted_version``, which drives the eight ID.VERSION bits from instantiated tie
cells (section 16.2), for the reason given there.

15 Loop freeze ECO
==================

Release 1.2 is release 1.1's routed database with the loop freeze added by a
scripted functional ECO. The RTL and scripts of release 1.1 were kept, and
the changes to the RTL, the model and the bench were patches, applied to a
copy whose synthesis was the reference for the equivalence check of the ECO
layout. Release 2.0 holds the loop freeze in its RTL and is a full-layer
layout, so this section describes release 1.2 only. Release 1.2 builds from
its own commit.

The ECO script starts from release 1.1's routed database before fill, edits
its netlist and adds the cells of the next table.

.. table:: Cells added by the ECO

   ============================  ======  ===================================================
   Cells                         Count   Function
   ============================  ======  ===================================================
   ``SDFHx1_ASAP7_75t_L``        4       ``shadow_freeze_reg``, ``u_apb.copy_freeze_reg``,
                                         ``hold_freeze_reg``, ``u_loop.term_freeze_reg``
   AND2                          5       Commit loads of the active KI, forced to 31
   NOR5                          2       KI = 31 decoders, one for the snapshot and one
                                         for the loop filter
   Inverter and NAND2            2       Integrator and phase select from ``term_valid``
                                         and not ``term_freeze``
   Copies of the ENABLE logic    5       Write of CTRL[1] and the snapshot copy
   Read data gates               9       CTRL[1], STATUS[3] and VERSION 02 on APB read
                                         data bits 1, 3, 8 and 9
   **Total**                     **27**
   ============================  ======  ===================================================

Each new flop has the cell of its sibling (``shadow_enable_reg``,
``u_apb.copy_enable_reg``, ``hold_enable_reg`` and ``u_loop.term_zero_reg``)
and sits on the sibling's leaf clock net and scan enable, and no clock buffer
or gate is added. The select gates drive the buffer tree that loads ``integ``
and ``tp_phase``, and ``tp_valid`` keeps ``term_valid`` (section 2.8).

The new cells are placed in free sites beside their siblings, with every cell
of the start left where it is, while the global router follows the edits and
gives the 70 touched nets their guides. Those nets are routed again, with
the net of ``u_fetch.a_y[1500]_reg/D``, on which the router otherwise stops
without an access point. Hold repair on the ECO's paths adds a buffer ahead
of ``hold_freeze_reg/D`` and of ``u_loop.term_freeze_reg/D``, and their nets
are routed. The base flow's final stage then fills, writes the views and
extracts the parasitics, as for release 1.1. Section 9 gives the new chain
lengths. In run 34, the release run of 1.2, the ECO layout has 64,578
placed cells, 29 more than release 1.1, and the router gave new wires to
92 nets, as in run 33, the first build of the ECO.

16 Metal-only changes
=====================

Release 2.0 prepares its base layers for fixes in metal alone. Spare cells
give a fix its gates and flops, and the version bits let the same change
raise ID.VERSION. A fix then changes only the wires and vias, so the chip's
base masks are kept.

16.1 Spare cells
----------------

About 1% of the placed cells are spares, in groups of the 14 cells of the
next table. The gates are LVT at drive x1 or above, since the flow's repair
bars the smaller ``xp`` cells and a spare must be able to drive a real net.
The flops are the core's scan flop, so a spare flop can join a chain.

.. table:: Cells of a spare group

   ========================  =====  =============================================
   Cell                      Count  Use
   ========================  =====  =============================================
   ``SDFHx1_ASAP7_75t_L``    2      Register, with scan
   ``NAND2x1_ASAP7_75t_L``   2      Logic
   ``NOR2x1_ASAP7_75t_L``    2      Logic
   ``AOI22x1_ASAP7_75t_L``   1      Logic, mux
   ``OAI22x1_ASAP7_75t_L``   1      Logic, mux
   ``XOR2x1_ASAP7_75t_L``    1      Compare, parity
   ``INVx1_ASAP7_75t_L``     2      Inversion
   ``BUFx4_ASAP7_75t_L``     1      Long net or fanout
   ``TIELOx1_ASAP7_75t_L``   1      Ties every input of the group
   ``TIEHIx1_ASAP7_75t_L``   1      Spare high level
   ========================  =====  =============================================

The groups lie on a grid of about 20 um in both directions over the standard
cell rows, and no group sits under an SRAM or its halo. The rows are taken as
regions of equal extent, the full-width rows south of the SRAMs and the
channel between the SRAM columns. Each region gets whole rows and columns of
about the pitch, with its outer rows 6 um inside its edges. Rows of points
alternate between the middle of each column and the column lines, ends
included, which brings every site within about 19 um (Manhattan) of a group,
where a square grid of the same pitch leaves 20 um at its centres and more
at the core's edges. The release 2.0 layout has 54 groups (756 cells).

The scan stage creates the groups after it has stitched the chains and before
it legalizes, so the spares are on no chain, and the detailed placer legalizes
them with the rest. Every input of a group, the flops' D, SI, SE and CLK
included, is on the group's TIELO net, and every output is open, so no spare
flop is in a clock tree. The gates, the ties and the tie nets are
``dont_touch``. The flops are not, since a ``dont_touch`` flop stops the tree
builder. Every spare is fixed once legalized, so no later legalization moves
it. Instance names start with ``spare_`` and carry the group's grid index
(``spare_g03_01_nand2_0``), and the tie net of a group is
``spare_g03_01_tie``. The scan stage writes the spare map, which gives each
group's place, cells and tie net, and the map of each release is committed.

The project's own checks leave the spares out of their functional figures and
count them on a row of their own: the cell breakdown, the target check (the
gated-flop share is judged without them and also reported with them), the
view check, the floorplan check and the scan checks. The spare check holds
the final database to this section: the group count and contents, every
input on its group's tie, no output loaded, no spare on a chain or clock net,
and a distance of at most 20 um from every standard-cell site to a group's
place (the mean of its cell centres).

16.2 Version bits
-----------------

Each ID.VERSION bit comes from one of a pair of tie cells, ``TIEHIx1`` and
``TIELOx1``, in ``u_apb.u_version.g_bit[n]`` (``u_high`` and ``u_low``).
Only the cell of the bit's value drives the read logic, and the other one has
an open output. The placement stage moves the open cell beside its partner,
so that a change of VERSION moves one connection a bit, over a few microns of
M1 and M2, near the APB read logic.

The cells are instantiated in the RTL, as the clock gate is. Synthesis runs
ABC before it maps ties, so a constant in the RTL would be folded into the
read logic, where no metal change could reach it. Every simulation that
compiles the RTL with its own cell models has models of both tie cells.
Release 2.0 has VERSION 02, as release 1.2 has, since its registers and
behaviour equal release 1.2's.

The base layers of release 2.0 have one weakness here. Static timing
propagates the tie cells' constants, so a read path from an ID select through
a version bit's gate is timed only while that bit's tie enables it. Every
path through a bit that reads 0 was disabled in release 2.0's sign-off, never
timed and never repaired. A change of VERSION turns such a path on, and it
must be timed before the change is routed (section 16.3).

16.3 Release 2.1
----------------

Release 2.1 is release 2.0 with new masks for M1 to M4 and V1 to V3 only. A
write to ID, SPECTRA, EVENTS or PHASE ends with ``apb_pslverr`` (interface
section 4.2), and ID.VERSION is 03. The RTL, model and testbench of the tree
stay release 2.0's, so that make rebuilds release 2.0's layout, and the
revision's sources are the patches of ``eco/``, which make applies to a copy.

The error term ``access & pwrite & read_only_select`` is built from eight
cells of spare groups g00_04 and g00_03, near the APB logic and its output
buffers. The select is the NAND of the inverted selects that the read
multiplexer already has, and the term joins ``done & error`` by a NAND of
inverted inputs just ahead of the output buffer of ``apb_pslverr``. No net of
the read data takes a new gate other than the buffered copies of the inverted
selects, chosen for their slack. VERSION bit 0 moves from its TIELO to its
TIEHI. The run record of run 37 gives the cells, the nets and the timing
gate.

Three stages make the revision from release 2.0's final database. The edit
stage (``eco/metal_edit.tcl``) changes connections only and writes the list of
changed nets and release 2.1's spare map. The timing gate times every APB
output at SS, TT and FF in both modes with the edit's nets estimated, and
the route runs only if each output keeps 20 ps of setup and hold beyond the
estimate's error. The routing stage (``eco/metal_route.tcl``) holds every
other net as special wiring, routes the changed nets on M2 to M4 and splices
their wiring into the edited DEF, from which the database is read. The base
flow's final stage then fills, extracts and writes the views as for release
2.0.

The router keeps no corner-to-corner spacing (20 nm on M2 and M3) between a
new wire and a held one. The routing stage therefore finds such corners
itself, keeps each out with a small obstruction and routes again. Where a
corner comes back, it lies at a pin access that the router keeps, and the
held net there is released and routed again with the changed nets, provided
that its wiring lies on M1 to M4 alone. M5 to M9 and V4 to V8 keep release
2.0's shapes in every case.
