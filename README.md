# Amblygonite-TED

Amblygonite-TED is the timing error detector of a 68 GBd coherent optical DSP.
It takes spectra of both polarizations from the chromatic-dispersion stage,
forms the 2x2 cross-polarization correlation matrix over a band-edge window,
takes the phase of its determinant with a CORDIC and closes a PI loop that
sends a 24-bit timing-phase word to the interpolator once per spectrum. It is
an ASAP7 hard macro at 1.0625 GHz (941 ps) with four `fakeram7_64x256` SRAMs,
full scan and clock gating.

![Routed layout of the ted level](runs/layout.png)

The picture is the routed layout of run 11 in [runs/runs.csv](runs/runs.csv),
drawn from its GDS with M3 to M7 only: the SRAM columns lie along the north
edge, the fetch fills the channel between them, and the lanes, the back end
and the control logic lie below. [runs/place.png](runs/place.png) colours
the placed cells of run 04 by unit.

## Status

The block is **not signed off**. The last whole sign-off run is run 11
(commit 0b6733a, [runs/11_useful_skew.rst](runs/11_useful_skew.rst)),
whose figures the targets table below keeps. It passed lock, design,
bench, coverage, mutants, gatesim, size, equivalence, structure,
crossings, placement, macros, grid, routing, power, IR drop, LVS,
corners, parasitics, SDC, constraints, exceptions and goals; slack, rtl
and drc failed only on stale rows of `signoff/pending` and passed on the
same layout once those rows were removed; clocks and electrical stayed
open.

Since then the clock stage was rebuilt at the causes found in run 11 and
in the runs after it (specification, sections 8.5 and 8.6): the root gate
hangs on the root buffer, leaf buffers stand at the centre of their
registers after the last legalization, early leaf gates are padded, the
branches are balanced again after the leaf moves, and a late gate of port
registers moves up the tree. Scan stitching buffers `scan_en` and
`scan_mode` at their pins, and the ECO's design repair keeps a slew margin
for its reroute.

Runs of this round, each `make signoff RECORD=--record` from a clean clone:

- Run 13 (commit 6fca5b3, [runs/13_centred_leaves.rst](runs/13_centred_leaves.rst))
  built the layout and the views, then stopped at the cell breakdown on a
  cell name that it did not know (fixed). Sign-off's slack, clocks and
  electrical on its layout: the clock slew limit that run 11 missed is
  met, and so is the pin slew limit; setup misses by 4.9 ps at SS on three
  lane product registers, port skew is up to 59.0 ps against 47.05 ps at
  SS on 31 of 560 port registers (the first capture gate), and `scan_en`
  has no port buffer.
- Run 14 (commit 8265975, with early gates padded,
  [runs/14_early_gates.rst](runs/14_early_gates.rst)) stopped at the same
  step. On its layout sign-off's slack passed (setup +8.2 ps at SS, hold
  +7.2 ps at the worst corner, both modes, every corner), the clock slew
  and pin slew limits held, and two misses stayed: port skew of 56.3 ps
  at SS and 47.9 ps at TT against 47.05 ps, on the first capture gate's
  registers, and `scan_en` without a port buffer.
- Run 18 (commit d777cb8, with every fix above,
  [runs/18_port_gates.rst](runs/18_port_gates.rst)) was started as the run
  of record and was in detailed routing when this page was written. Its
  clock stage ended at WNS +9.3 ps, TNS 0, with every capture gate's
  registers within 9.9 ps of the register mean at SS and the balanced
  group spread over 89.2 ps, on the stage's estimate; its global-route
  repair ended at WNS -0.9 ps on one endpoint, hold +5.0 ps at FF, with
  no overflow.

[runs/12_clock_trials.rst](runs/12_clock_trials.rst) gives the clock-stage
trials that chose the early-gate padding.

Open (each stands in `signoff/pending` with its figure):
- `clocks`: port skew of 56.3 ps at SS in run 14, from the first capture
  gate; the move of a late port gate up the tree brought it within 9.9 ps
  of the mean on run 18's clock stage estimate, not yet routed.
- `electrical`: `scan_en` without a port buffer in runs 13 and 14; buffered
  at scan stitching in run 18, not yet routed.
- The balanced group's spread at SS: 89.2 ps on run 18's clock stage
  estimate (101.3 ps in run 13) against the 80 ps budget.
- No run of this round has run the whole sign-off: the checks other than
  slack, clocks and electrical stand at run 11.

## Known weaknesses

- Four mutants survive the bench (28 of 30 and 18 of 20 caught, both bars
  met). The reset of the loop filter's zero-determinant flag changes no output,
  because the stretched reset clears its source first. The core's view of the
  APB reset (its synchronizer's first stage stuck, or its output stuck in the
  commit take) changes only an outcome that the interface leaves free (a
  commit that meets an APB reset is dropped or taken whole). The
  accumulator's term in the root clock enable changes only power, since the
  fetch's spacing counter keeps the gate open longer.
- The placed count is 41% over the 50,000 of the specification at the
  smallest legal `LANES`.
- The power check cuts each bench run when its window closes, so the
  bench's end-of-run checks do not run there, and zero-delay activity leaves
  glitches out. The scan shift simulation checks chain lengths, not the
  order of flops, and shifts both clocks in phase.
- The scan flop and clock gate models of the scan shift and power checks
  are hand-written, and the clock gate model stands in two places.
- The split of a long leaf net cuts at the median position along the long
  side, not at the widest gap, so one copy can serve an outlier register
  37 um from the rest (run 13; slew within its limit).
- The scan stage does not repeat: runs 13 and 14 gave different scan
  databases from placed databases equal byte for byte, so two runs of one
  commit need not give the same layout.
- The balanced group of the clock tree spreads over about 100 ps at SS
  against the 80 ps budget; the deepest unit-gate branches set it.
- In OpenSTA a constant 1 at a clock gate's SE disables the gate's
  unconditioned rising arc, so the shift-mode SDC holds the scan flops'
  SE at 1 and leaves the gates' SE free. The shift-mode figures of the
  integration notes were taken before this change, on run 11.
- A Verilator build of the bench with default C++ optimization takes over 20
  minutes outside `signoff`, because every bench task is inlined into one
  coroutine. `signoff` builds it in about two minutes.

## Targets and results

The next table gives each target of the specification against the measured
figure and the run that gave it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS | no negative slack at 941 ps | +14.7 ps | run 11, sign-off `slack` |
| Hold at SS, TT and FF | no negative slack | +10.8, +9.5 and +0.5 ps | run 11, sign-off `slack` |
| Throughput | 16 cycles per spectrum at 64 pairs | 16.00 | bench `test=workload` |
| Latency | 38 + 64/LANES = 54 cycles | 42 | bench `test=workload` |
| LANES | 4, 5 or 6 | 4 (ID register) | bench `test=workload` |
| Placed cells | about 50,000 | 70,490 (51,602 synthesized) | run 11 |
| Starting utilization | 54% | 54.2% | run 04 |
| Outline | H = 1.4 W | 141.2 x 197.6 um | run 04 |
| SLVT share | at most 35% of cells | 19.9% | run 11, target check |
| Flops behind clock gates | at least 90% | 99.3% | run 11, target check |
| Idle power / full load | at most 12% | 2.6% | run 11, power check |
| Tracking power / full load | at most 20% | 6.7% | run 11, power check |
| Clock tree at SS | mean 550 ps, spread 80 ps, SRAM 40 ps | 507.2 ps, 132.0 ps, 20.5 ps | run 11, target check |
| Static IR drop | 3% per rail | 1.01% (7.1 mV) | run 11, sign-off `ir` |

The whole sign-off run on run 11 gave the next verdicts.

| Verdict | Checks |
|---|---|
| PASS | lock, design, bench, coverage, mutants, gatesim, size, equiv, structure, crossings, placement, macros, grid, routing, power, ir, lvs, corners, parasitics, sdc, constrained, exceptions, goals |
| FAIL | slack, rtl, drc, each only on a pending row that had nothing left to hold (removed since) |
| OPEN | clocks, electrical (in `signoff/pending`) |
| N/A | frozen, rebuilt, antenna (the kit has no antenna rules), levels, faults, record (`--record` run) |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `ted` |
| `tb/` | Top-level self-checking testbench, its reference package, the SRAM model |
| `model/` | Bit-exact Python reference model, channel generator, vector writer |
| `tests/` | Unit benches (`back`, `ctrl`), the fetch schedule simulation, test inputs in `tests/cases/` |
| `constraints/` | SDC for modes `func` and `shift` (and the flow's own mode) |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | Sign-off configuration, locked limits, pending items |
| `doc/` | Specification, interface, design review, integration notes |
| `runs/` | Run table, run records and the layout picture |

## Tools

The project needs the installed tools Yosys (with `read_slang`), OpenROAD,
OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, the ASAP7
platform under `$FLOW_HOME/platforms/asap7`, and the `signoff` command, which
is the project's sign-off. Only `SIGNOFF PASS` from `signoff run
signoff/ted.toml` signs the block off.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

A clean clone with an empty HOME ran it in 16 min 19 s at commit 68e3577
(`ci: 8 passed, 0 failed`), while a layout run and a sign-off run shared
the machine.

Other targets:

| Target | Does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `place`, `scan`, `cts` | Flow stages up to the clock tree; each reruns only when the content of its inputs changes |
| `make global-route`, `route`, `eco`, `final`, `gds` | Routing, the ECO on the routed database, fill and final views, the GDS stream |
| `make views` | Hand-off views under `build/ted/views`: Liberty for each mode at SS, TT and FF (one corner a session, no driving cells), the abstract LEF, the hand-off SDC of each mode, the netlists with and without supply pins, the SPEF and the GDS |
| `make check-views` | The Liberty models against flat timing at SS and FF in both modes, the LEF against the final database; with a `-fault` case that must fail |
| `make signoff` | Builds the GDS and views, then runs the whole sign-off and the project's checks on the final layout |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | Holds the placed design to the floorplan and scan targets |
| `make check-scan-shift`, `check-targets`, `check-power` | Scan shift simulation, gating, SLVT and clock tree targets, idle and tracking power ratios; each with a `-fault` case that must fail |
| `make ci` | Model tests, lock, design, bench, coverage and mutant checks, four-state run, flow through placement, early sign-off, floorplan check, each check with its fault case |
| `bash tests/fetch_schedule/run.sh` | Cycle simulation of the read schedule |
| `bash tests/back/run.sh`, `bash tests/ctrl/run.sh` | Unit benches |
| `bash tests/four_state/run.sh` | Four-state power-up run in Icarus |

Run 11 is `make signoff RECORD=--record` from a clean clone with an empty
build folder. It ended `signoff: 9 passed, 2 failed`: the sign-off
command's verdict (FAIL, see Status) and the target check's register
spread. Every fault case failed as it must.

Sign-off that the `signoff` command does not make is covered by the
project's own scripts: the scan shift simulation, the four-state run, the
power ratios, the gating, SLVT and clock tree targets, and the check of
the hand-off views against flat timing and the final database. `make
signoff` builds the views and the cell breakdown first, and stops if
either fails. The design is flat, so no timing across levels is run.

`build/` holds every result and is not committed.
