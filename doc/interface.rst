============================
Amblygonite-TED interface
============================

1 Ports
=======

The block ``ted`` has the ports in the next table. ``LANES`` is the only
parameter, and the ID register reports it. Clock ``async`` marks a port that
is synchronized inside, and ``static`` a port that is constant in each mode.

.. table:: Ports

   ===============  =====  =====  ============  ==========================================
   Name             Dir.   Width  Clock         Description
   ===============  =====  =====  ============  ==========================================
   ``clk``          in     1                    Core clock, 1.0625 GHz
   ``rst_n``        in     1      async         Core reset, active low
   ``sp_valid``     in     1      ``clk``       Spectrum beat valid
   ``sp_first``     in     1      ``clk``       First beat of a burst
   ``sp_data``      in     512    ``clk``       Bins, X in [255:0], Y in [511:256]
   ``tp_valid``     out    1      ``clk``       Timing-phase word valid, one cycle
   ``tp_phase``     out    24     ``clk``       Timing-phase word
   ``pclk``         in     1                    APB clock, 100 MHz, asynchronous to clk
   ``presetn``      in     1      async         APB reset, active low
   ``apb_psel``     in     1      ``pclk``      APB select
   ``apb_penable``  in     1      ``pclk``      APB enable (access phase)
   ``apb_pwrite``   in     1      ``pclk``      APB write
   ``apb_paddr``    in     12     ``pclk``      APB byte address
   ``apb_pwdata``   in     32     ``pclk``      APB write data
   ``apb_prdata``   out    32     ``pclk``      APB read data
   ``apb_pready``   out    1      ``pclk``      APB ready, low to wait
   ``apb_pslverr``  out    1      ``pclk``      APB error, valid with ``apb_pready``
   ``scan_en``      in     1      static        Scan shift enable, clock gate test enable
   ``scan_mode``    in     1      static        Port resets in place of synchronized ones
   ``scan_in``      in     9      see 7         Chain inputs
   ``scan_out``     out    9      see 7         Chain outputs
   ===============  =====  =====  ============  ==========================================

2 Spectrum bus
==============

2.1 Protocol
------------

The spectrum bus is valid-only, with no backpressure. The inputs are sampled
at the rising edge of ``clk``, and ``sp_data`` matters only with ``sp_valid``
high. A spectrum is a burst of 16 beats on consecutive cycles. The bin layout
of a beat is given in the Amblygonite-TED specification, section 2.1. The
block accepts one burst after another with no gap, and ``sp_first`` may follow
beat 15 in the next cycle.

2.2 Framing
-----------

A burst is accepted at a beat with ``sp_valid`` and ``sp_first`` high while
the active enable bit is 1. That beat is beat 0. The next table gives the
outcome of each beat. The enable bit is the one active at the edge that
samples the beat.

.. table:: Framing of one beat

   ============  ========  ========  ==========  ================================  =======
   State         sp_valid  sp_first  Enable bit  Outcome                           DROPPED
   ============  ========  ========  ==========  ================================  =======
   Idle          0         any       any         Nothing                           no
   Idle          1         0         any         Ignored                           no
   Idle          1         1         0           Ignored                           no
   Idle          1         1         1           Beat 0 of a new burst             no
   In burst      1         0         any         Next beat, beat 15 completes      no
   In burst      0         any       any         Burst dropped, idle               +1
   In burst      1         1         0           Burst dropped, beat ignored       +1
   In burst      1         1         1           Burst dropped, beat 0 of new one  +1
   ============  ========  ========  ==========  ================================  =======

"In burst" covers the cycles in which beats 1 to 15 are expected. A completed
burst is delivered as one timing-phase word. A dropped burst gives no word and
counts once in EVENTS (DROPPED). While the core is in reset all beats are
ignored and nothing is counted.

Each accepted burst takes the active configuration (START, SIZE, KP, KI and
FREEZE) at its beat 0 and keeps it until its word is delivered. Clearing the
enable bit stops new bursts only. A burst in progress is captured to its end,
and the spectra in flight are delivered.

3 Timing-phase output
=====================

``tp_valid`` is high for exactly one cycle for each completed burst, in the
order of the bursts. ``tp_phase`` carries the new word in that cycle and holds
it until the next ``tp_valid``. The word is the top 24 bits of the loop
filter's 32-bit word, a two's complement fraction of one sample with a least
significant bit of 2^-24 sample (Amblygonite-TED specification, section 2.8).
Both outputs are 0 after a core reset (section 6) until the first word.
A frozen burst (section 5.5) gives its ``tp_valid`` at the same latency as
any other, and its word repeats the previous one.

Consecutive ``tp_valid`` pulses are at least 9 cycles apart. Throughput and
latency are given in the Amblygonite-TED specification, section 4.

4 APB slave
===========

4.1 Transfers
-------------

The slave follows the AMBA 3 APB protocol (AMBA 3 APB Protocol Specification,
chapter 2, Transfers). A transfer has a setup cycle (``apb_psel`` high,
``apb_penable`` low) and one or more access cycles (``apb_psel`` and
``apb_penable`` high). It completes in the first access cycle with
``apb_pready`` high, and ``apb_pslverr`` and ``apb_prdata`` are valid in that
cycle only. Addresses are byte addresses of 32-bit registers. Any address
other than the nine in section 5, unaligned ones included, is unmapped.

4.2 Waits and errors
--------------------

A transfer without a wait completes in its first access cycle. The next table
gives the cases in which a transfer waits or ends with an error. An error
response has ``apb_prdata`` 0 and changes nothing.

.. list-table:: Waits and errors
   :header-rows: 1
   :widths: 30 35 35

   * - Transfer
     - Waits (``apb_pready`` low) while
     - Ends with ``apb_pslverr`` when
   * - Any
     - The APB domain is in reset
     - The address is unmapped
   * - Write of CTRL, WINDOW, GAIN
     - COMMIT_PENDING is 1
     - Never
   * - Write of COMMIT
     - COMMIT_PENDING is 1
     - The APB side sees the core in reset, or the shadow set is illegal
   * - Read of STATUS
     - Its snapshot is not yet acknowledged (at most 5 ``pclk`` cycles, or
       12 after a reset of either domain)
     - The APB side sees the core in reset, also while waiting
   * - Read of SPECTRA, EVENTS, PHASE
     - Never
     - The APB side sees the core in reset
   * - Write of ID, SPECTRA, EVENTS, PHASE
     - Never
     - Always (release 2.1), with the core in or out of reset
   * - Other reads and writes
     - Never
     - Never

The wait of a COMMIT write comes before its checks. A COMMIT written while
an earlier commit is pending waits for it and is then checked. The shadow set
is legal when 1 <= SIZE <= 64, START + SIZE <= 128, KP <= 16 and KI <= 16,
whatever FREEZE holds. Release 1.1 has the same check. Shadow writes accept
any value, and only COMMIT checks it. A write to a read-only register has no
effect. In release 2.0 and earlier it also completes without error, so a host
that writes a wrong address, or a register that it takes to be writable, gets
no sign of its mistake. From release 2.1 such a write ends with
``apb_pslverr``. Writes to STATUS (W1C) and COMMIT are not affected.

The APB side sees a core reset through a two-flop synchronizer. It sees the
core in reset from the second ``pclk`` edge after the core's internal reset
starts until the second ``pclk`` edge after it ends (section 6). Either edge
is the third when the synchronizer resolves late. Software finds the core out
of reset by reading STATUS until the read completes without an error.

5 Registers
===========

5.1 Map
-------

The registers are listed in the next table for release 2.1. Reset values are
those after an APB reset. Unused bits read 0, and writes to them are ignored.
Section 5.2 gives the ID of earlier releases.

.. table:: Register map

   =======  ===========  ==========  ==============  ====================================
   Address  Name         Access      Reset value     Content
   =======  ===========  ==========  ==============  ====================================
   0x000    ID           RO          0x7ED003nn      Identification, nn = ``LANES``
   0x004    CTRL         RW          0x00000000      Shadow enable and freeze bits
   0x008    WINDOW       RW          0x00400000      Shadow window
   0x00C    GAIN         RW          0x00000602      Shadow gains
   0x010    COMMIT       W, R        0x00000000      Commit the shadow set, pending bit
   0x014    STATUS       R, W1C      0x00000000      Snapshot and live status
   0x018    SPECTRA      RO          0x00000000      Delivered words (snapshot)
   0x01C    EVENTS       RO          0x00000000      Dropped bursts, zero determinants
   0x020    PHASE        RO          0x00000000      Last timing-phase word (snapshot)
   =======  ===========  ==========  ==============  ====================================

5.2 Fields
----------

The fields of each register are given in the next table.

.. table:: Register fields

   ========  =======  ==============  =====  ===========================================
   Register  Bits     Field           Reset  Description
   ========  =======  ==============  =====  ===========================================
   ID        [31:16]  PART            7ED0   Block number
   ID        [15:8]   VERSION         03     Version
   ID        [7:0]    LANES           nn     Number of lanes
   CTRL      [0]      ENABLE          0      Enable bit of the shadow set
   CTRL      [1]      FREEZE          0      Freeze bit of the shadow set
   WINDOW    [6:0]    START           0      Window start ``s``, 0 to 127
   WINDOW    [22:16]  SIZE            64     Window size ``W``, 1 to 64
   GAIN      [4:0]    KP              2      Proportional gain ``2^-KP``, 0 to 16
   GAIN      [12:8]   KI              6      Integral gain ``2^-KI``, 0 to 16
   COMMIT    [0]      COMMIT_PENDING  0      Read, a commit is pending
   COMMIT    [31:0]   (write)                Any data, commits the shadow set
   STATUS    [0]      ENABLE          0      Active enable bit (snapshot)
   STATUS    [1]      CORE_RESET      0      Core reset seen, sticky, write 1 clears
   STATUS    [2]      COMMIT_PENDING  0      A commit is pending (live)
   STATUS    [3]      FREEZE          0      Active freeze bit (snapshot)
   STATUS    [11:8]   RING_MAX        0      Ring high-water mark, 0 to 8 (snapshot)
   SPECTRA   [31:0]   SPECTRA         0      Delivered words, wrapping (snapshot)
   EVENTS    [15:0]   DROPPED         0      Dropped bursts, wrapping (snapshot)
   EVENTS    [31:16]  ZERO_DET        0      Zero determinants, wrapping (snapshot)
   PHASE     [23:0]   PHASE           0      Last ``tp_phase`` (snapshot)
   ========  =======  ==============  =====  ===========================================

CTRL, WINDOW and GAIN read back the shadow set, not the active configuration.
The active enable and freeze bits are read in STATUS. The counters behind
SPECTRA, EVENTS and RING_MAX count from the last core reset. RING_MAX is
defined in the Amblygonite-TED specification, section 5.5.

ID reads 0x7ED00304 at four lanes in release 2.1. Release 2.1 differs from
release 2.0 only in the error response to a write of a read-only register
(section 4.2). ID reads 0x7ED00204 in releases 1.2 and 2.0, whose registers
and behaviour are the same. Release 1.1 has VERSION 01 (ID 0x7ED00104 at four
lanes) and no FREEZE field, and its CTRL[1] and STATUS[3] read 0.

From release 2.0 on, each VERSION bit is driven by one of a pair of tie cells
placed side by side, one high and one low, so that a metal-only revision
can change VERSION by one connection a bit. The integration notes list the
cells.

5.3 Commit
----------

A write to COMMIT copies the shadow set to the active configuration. It
completes at once and leaves COMMIT_PENDING at 1 until the core has taken the
commit and the handshake has returned to idle. The core takes the commit
whether or not spectra arrive, and the new configuration applies from the next
burst whose beat 0 follows it. Spectra already accepted keep the configuration
that they took. FREEZE is committed with the rest of the set, so a freeze or
its release also applies from the next burst whose beat 0 follows the commit.

The core takes the commit at the third ``clk`` edge after the ``pclk`` edge at
which the COMMIT write completes, or the fourth when its synchronizer resolves
late, and COMMIT_PENDING reads 0 within 7 ``pclk`` cycles of that edge. A
COMMIT write that completes at the first ``pclk`` edge after the APB domain
leaves reset, or after the APB side sees the core leave reset, is taken one
``pclk`` cycle later, and COMMIT_PENDING still reads 0 within the 7 cycles.
Section 8 gives the outcome of a reset between the write and the take.

5.4 Snapshot
------------

A read of STATUS takes a snapshot. The core copies the active enable and
freeze bits, RING_MAX, the delivered-word count, both event counts and the
last ``tp_phase`` in one core cycle, and the read completes with that
snapshot. SPECTRA, EVENTS and PHASE then read the same snapshot until the next
STATUS read. The fields of one snapshot are therefore coherent. PHASE is the
word of the SPECTRA-th delivery. ZERO_DET counts a zero determinant when its
word is delivered, so one snapshot's ZERO_DET covers exactly the words in its
SPECTRA. DROPPED counts a drop at the ``clk`` edge after the one that samples
the beat that ends the burst. CORE_RESET and COMMIT_PENDING in STATUS are
live values of the ``pclk`` domain, not part of the snapshot. A core reset
leaves the snapshot unchanged, and an APB reset clears it.

CORE_RESET is set in each ``pclk`` cycle in which the APB side, out of reset,
sees the core in reset. A write of 1 to bit 1 clears it, unless it is set again
in the same cycle. After a power-up in which ``rst_n`` rises more than 5
``pclk`` cycles after ``presetn``, CORE_RESET reads 1. With the releases closer
together it can read 0 or 1, because the APB domain's own reset can outlast
its view of the core reset.

5.5 Loop freeze
---------------

The host freezes the timing loop while the chromatic-dispersion stage
re-acquires after a change of its dispersion estimate. The spectra of that
interval are valid bursts with a wrong timing tone, and the interpolator must
keep its last timing phase. The host writes CTRL with ENABLE and FREEZE at 1
(0x3) and commits, and once the stage has settled it writes CTRL with FREEZE
at 0 (0x1) and commits again.

Every burst accepted while the loop is frozen still gives exactly one word at
the usual latency, and the word repeats the previous one, because the
integrator and ``tp_phase`` keep their values. SPECTRA counts these words and
PHASE reads them. DROPPED, ZERO_DET and RING_MAX do not depend on the freeze.
The first burst after the release computes its word from the held integrator
(Amblygonite-TED specification, section 2.8).

CTRL[1] reads the shadow bit and STATUS[3] the active one. The two can differ
between a CTRL write and its commit, and after a reset of one domain alone
(section 8).

Release 1.1 has no FREEZE bit. Its host can only clear ENABLE, which also
stops the words that the interpolator expects once per spectrum.

6 Resets
========

``rst_n`` and ``presetn`` are asynchronous at the ports and active low. Each
must be held low for at least 3 ``pclk`` periods (30 ns), and they may be
asserted and released in any order. Each is synchronized in its domain,
and the internal reset lasts at least 4 cycles of that domain's clock. What a
reset of one domain alone does is given in the Amblygonite-TED specification,
section 6.3.

No port accepts a transfer while the logic behind it is in reset. During a
core reset the spectrum bus is ignored and ``tp_valid`` is low from the fourth
``clk`` edge after ``rst_n`` falls, when the synchronized reset reaches the
flops, and ``tp_phase`` is 0 from the fifth edge at the latest. In the three
edges before the fourth a word in flight may still be delivered, and at
power-up ``tp_valid`` is undefined there. The internal core reset ends at the
sixth ``clk`` edge after ``rst_n`` rises. Bursts are then accepted only after
a commit sets the enable bit. A core reset ends a freeze, and an APB reset
alone does not (section 8).

No transfer completes from the fourth ``pclk`` edge after ``presetn`` falls
until the internal reset ends at the sixth ``pclk`` edge after ``presetn``
rises, and ``apb_pready`` is low in that time. A transfer begun while
``presetn`` is low, or in the first cycle after it rises, waits until then and
completes normally. Each edge count of this section is one higher when the
port synchronizer resolves late.

In mode ``shift`` (``scan_mode`` high) the port resets drive the flops
directly, without synchronizer or stretch.

7 Scan
======

The scan ports are used in mode ``shift``, in which ``scan_en`` and
``scan_mode`` are high and both clocks run at 100 MHz. The next table gives the
chains. In mode ``func`` both controls are low, ``scan_in`` is ignored and
``scan_out`` carries no information.

.. table:: Scan chains

   ==========  ============  ================  =================
   Chains      Clock         Scan in           Scan out
   ==========  ============  ================  =================
   0 to 7      ``clk``       ``scan_in[7:0]``  ``scan_out[7:0]``
   8           ``pclk``      ``scan_in[8]``    ``scan_out[8]``
   ==========  ============  ================  =================

The chains are stitched after placement. In the RTL ``scan_out`` is tied low
and ``scan_in`` is unread. The chain lengths are given with the netlist (see
runs/).

8 Requests that meet
====================

The next table gives the outcome, or states that the order is free, wherever
two requests can meet on one address or resource.

.. list-table:: Meeting requests
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Commit against a shadow write
     - A shadow write issued after a COMMIT waits until the commit is taken.
       The commit carries the values written before it.
   * - Commit at the same edge as ``sp_first``
     - The burst is judged and takes its configuration from the configuration
       active before the commit. The commit applies from the next burst, the
       enable and freeze bits included.
   * - Commit against a core reset
     - A commit that the core has not taken stays pending and is applied
       after the core reset. A commit taken before the reset is cleared with
       the active configuration. Which one happens near the reset edge is
       free. When COMMIT_PENDING reads 0 after the reset, the active
       configuration is either the reset values or the committed set.
   * - COMMIT written during a core reset
     - Completes with ``apb_pslverr`` and changes nothing. If an earlier
       commit is pending, the write first waits for it, and the earlier
       commit completes after the core reset.
   * - Commit against an APB reset
     - A commit that the core has not taken is dropped. One that it has taken
       stays applied. Which one happens near the reset edge is free. The
       shadow set returns to its reset values in both cases.
   * - Freeze commit against spectra in flight
     - Bursts accepted before the commit's take update the loop. The first
       burst whose beat 0 follows the take is frozen, and so is every later
       one until a commit with FREEZE 0 is taken. A release works the same
       way. No spectrum is split between the two states.
   * - APB reset with the loop frozen
     - The shadow FREEZE bit returns to 0, and CTRL[1] reads 0, but the active
       configuration stays frozen and every word repeats. STATUS[3] reads 1,
       since each STATUS read takes a new snapshot. To release the loop the
       whole shadow set must be written again before the COMMIT, because the
       APB reset has returned it to its reset values, ENABLE 0 included.
   * - Core reset with the loop frozen
     - The active configuration returns to its reset values, unfrozen, and
       STATUS[3] reads 0. The shadow FREEZE bit keeps its value. A freeze
       commit still pending at the reset is applied after it, and the loop
       is then frozen again.
   * - Snapshot against a STATUS read
     - Each STATUS read takes a new snapshot and waits for it. A STATUS
       read that starts while an earlier snapshot handshake is still
       returning to idle waits for it first.
   * - Snapshot against a delivered word
     - Whether a word delivered while a STATUS read is in progress is in the
       snapshot is free. SPECTRA and PHASE always describe the same word.
   * - Snapshot against a core reset
     - A STATUS read waiting when the APB side sees the core reset completes
       with ``apb_pslverr`` and read data 0.
   * - APB access against an APB reset
     - A transfer in progress when the APB domain enters reset changes
       nothing unless the master still holds it when the reset ends, and it
       then completes normally. No transfer completes during the reset
       (section 6).
   * - APB access against a core reset
     - Reads of STATUS, SPECTRA, EVENTS and PHASE and COMMIT writes end with
       ``apb_pslverr``. From release 2.1, writes of ID, SPECTRA, EVENTS and
       PHASE end with it too, as they do out of reset. Shadow writes, reads of
       ID, CTRL, WINDOW, GAIN and COMMIT, and STATUS writes complete
       normally. Near either boundary of
       the reset the outcome is free, because the APB side sees the reset
       through a synchronizer.
   * - CORE_RESET clear against a core reset
     - The set wins, and the bit stays 1.
   * - ``sp_first`` inside a burst
     - The burst is dropped and counted. The beat starts a new burst if the
       enable bit is 1 (section 2.2).
   * - Illegal window or gain at COMMIT
     - The write completes with ``apb_pslverr``. The active configuration,
       the shadow set and COMMIT_PENDING are unchanged.
   * - Enable cleared during a burst
     - The burst is captured to its end and its word is delivered. The next
       ``sp_first`` is ignored.
   * - Spectrum bus against a core reset
     - A burst in progress or in flight at a core reset is lost without a
       word and is not counted.

9 Port timing budgets
=====================

The port budgets are counted from the mean clock arrival at the block's
registers. The next table gives them for both modes. Each port is related to
its clock in section 1. ``scan_en`` and ``scan_mode`` reach flops of both
clocks and carry a budget against each, and the scan percentages are of the
period of the related clock.

.. table:: Port budgets

   ===========  ===============  =================  =================  ======
   Ports        Modes            Input delay        Output delay       Load
   ===========  ===============  =================  =================  ======
   ``sp_*``     func, shift      0 to 375 ps                           
   ``tp_*``     func, shift                         0 to 470 ps        10 fF
   ``apb_*``    func, shift      0 to 4.5 ns        0 to 4.5 ns        5 fF
   ``scan_*``   func, shift      0 to 45% period    0 to 45% period    5 fF
   ===========  ===============  =================  =================  ======

Each input is driven by a ``BUFx4_ASAP7_75t_L``. Outputs other than
``tp_*`` see a load of 5 fF. The timing-phase budget is the largest, because
the interpolator sits across the DSP.
