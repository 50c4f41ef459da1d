# Amblygonite-TED

Amblygonite-TED is the timing error detector of a 68 GBd coherent optical DSP.
It takes spectra of both polarizations from the chromatic-dispersion stage,
forms the 2x2 cross-polarization correlation matrix over a band-edge window,
takes the phase of its determinant with a CORDIC and closes a PI loop that
sends a 24-bit timing-phase word to the interpolator once per spectrum. It is
an ASAP7 hard macro at 1.0625 GHz (941 ps) with four `fakeram7_64x256` SRAMs,
full scan and clock gating.

![Routed layout of the ted level](runs/layout.png)

The picture is the routed layout of run 18 in [runs/runs.csv](runs/runs.csv),
drawn from its GDS with M3 to M7 only: the SRAM columns lie along the north
edge, the fetch fills the channel between them, and the lanes, the back end
and the control logic lie below. [runs/place.png](runs/place.png) colours
the placed cells of run 22 by unit.

## Status

The block is **not signed off**. The last whole sign-off run is run 18
(commit d777cb8, [runs/18_port_gates.rst](runs/18_port_gates.rst)): a
clean clone and an empty build folder, resumed once at the same commit. It
ended `SIGNOFF FAIL` with 27 checks passed and two failed:

- `slack`: setup met at every corner (+4.6 ps at SS), hold missed at four
  input ports, from `scan_in[1]` to the first flop of its chain by 6.7 ps
  at FF and 2.9 ps at TT, and from three `sp_data` bits to their capture
  registers by up to 3.7 ps at FF. The core port delays refer to the register nearest the mean clock
  arrival, and sign-off's choice of it, one corner a session, stood
  17.4 ps ahead of the flow's at FF.
- `clocks`: clock slew met (32.3 ps at TT against 60 ps); port skew of
  53.6 ps at SS against 47.05 ps on one of 560 port registers, the last
  flop of a scan chain under `u_det`'s gate.

`electrical` passed, with `scan_en` and `scan_mode` buffered at their
pins. Of the project's checks, scan shift, four-state and floorplan
passed with their fault cases; the target check failed the balanced
spread (99.6 ps) and one moved gate's offset (21.9 ps off plan); the power
check stopped on a fault of the installed OpenSTA's VCD reader (it passed
once the dump was read without real values: idle 2.4%, tracking 6.5% of
full load); the view check failed the shift SDC and one output delay of
the models (4.01 ps against 4.0 ps).

Run 22 (commit ea1d741, [runs/22_port_ends.rst](runs/22_port_ends.rst))
carries a fix for each miss of run 18: a 25 ps hold margin on the core
inputs in the flow's mode, the port-gate move for scan ports and for gates
with gates below, the VCD read without real values, the hand-off shift SDC
with `scan_en` at the port, and the SRAM branch rule of specification 8.6.
It also carries the flow's own cell mirroring and name-ordered odb lists,
so that a commit gives one layout: a second build of the same commit gave
databases equal byte for byte up to global route. Its final database gave
WNS +11.1 ps at SS and hold +1.8 ps at FF in the flow's mode, 71,233 cells
and 10,470.6 um2, routed with no violation. Its project checks passed but
two: the target check's balanced spread (94.5 ps against 80 ps) and the
target check's fault case, which named a gate that run 22 did not move
(fixed since, in 98a8d6a). The power check gave idle 2.4% and tracking
6.5% of full load, and the view check passed every item. The sign-off
command was still running when this page was written.

Run 14 (commit 8265975, [runs/14_early_gates.rst](runs/14_early_gates.rst))
passed sign-off's `slack` on its layout (setup +8.2 ps at SS, hold
+7.2 ps at the worst corner). [runs/12_clock_trials.rst](runs/12_clock_trials.rst)
and [runs/13_centred_leaves.rst](runs/13_centred_leaves.rst) give the
clock-stage work before it.

Open (each stands in `signoff/pending` with its figure):
- `slack`: hold from `scan_in[1]` and three `sp_data` bits, run 18; run 22
  carries the fix, and its sign-off had not ended.
- `clocks`: port skew of one scan chain end, run 18; run 22 carries the
  fix, and its sign-off had not ended.
- The balanced group's spread at SS, 99.6 ps routed in run 18 against the
  80 ps budget, and the moved gate `_92181_` 21.9 ps off its plan; 94.5 ps
  routed in run 22, where every moved gate kept to its plan. Small gates
  at the ends move again after their own correction when the trees above
  them change.
- Release 1.0 (hand-off views under `[[rebuilt]]`, power report and
  integration notes from the release run) waits for a run that signs off.

## Known weaknesses

- Four mutants survive the bench (28 of 30 and 18 of 20 caught, both bars
  met). The reset of the loop filter's zero-determinant flag changes no output,
  because the stretched reset clears its source first. The core's view of the
  APB reset (its synchronizer's first stage stuck, or its output stuck in the
  commit take) changes only an outcome that the interface leaves free (a
  commit that meets an APB reset is dropped or taken whole). The
  accumulator's term in the root clock enable changes only power, since the
  fetch's spacing counter keeps the gate open longer.
- The placed count is 42% over the first estimate of 50,000 at the
  smallest legal `LANES` (71,233 in run 22); specification 12.2 gives the
  breakdown.
- The power check cuts each bench run when its window closes, so the
  bench's end-of-run checks do not run there, and zero-delay activity leaves
  glitches out. The scan shift simulation checks chain lengths, not the
  order of flops, and shifts both clocks in phase.
- The scan flop and clock gate models of the scan shift and power checks
  are hand-written, and the clock gate model stands in two places.
- The split of a long leaf net cuts at the median position along the long
  side, not at the widest gap, so one copy can serve an outlier register
  37 um from the rest (run 13; slew within its limit).
- Runs did not repeat before commit 980b391: the placer's
  `optimize_mirroring` flipped one cell more or less from one session to
  the next on the same database (seen with one thread and with address
  randomization off), and the scan swap removed tie nets in the order of
  their odb handles, which follow memory addresses. The flow now mirrors
  cells with its own procedure (`flow/mirror.tcl`) and sorts such lists by
  name; four scan-swap sessions then gave one database, and a second build
  of run 22's commit was equal to run 22 byte for byte up to global route.
  Detailed routing and the later stages were not built twice.
- `duplicates` shows repeated code in the flow that runs of record use:
  the gate loop of the early-gate pad and of the port-gate move in
  `flow/cts.tcl`, and the register walks `leaf_registers` and
  `gate_registers` in `flow/clock_procs.tcl`. They are left as they are
  while the runs of that code are open, since a merge changes the flow's
  inputs.
- The Liberty models' delays to outputs can lie up to about 4 ps under
  flat timing: `apb_prdata[7]`'s clock-to-output was 4.01 ps early at SS
  in run 18 (0.01 ps over the view check's tolerance), of which the port's
  own wire takes 1.31 ps. Run 22's views met the tolerance on every item.
- The clock stage's estimate of a long clock wire is pessimistic: the
  branch to `u_mem_ax` came 41.9 ps after the register mean on the
  estimate and 2.7 ps after it once routed (run 18), so the SRAM branch
  rule of specification 8.6 acts on the estimate.
- The balanced group of the clock tree spreads over about 100 ps at SS
  against the 80 ps budget (99.6 ps routed in run 18); `u_det`'s gate and
  the gates below it set the late side, `u_atan`'s gate the early side.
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
| Core clock, setup at SS | no negative slack at 941 ps | +4.6 ps | run 18, sign-off `slack` |
| Hold at SS, TT and FF | no negative slack | +0.04, -2.9 and -6.7 ps (missed) | run 18, sign-off `slack` |
| Core clock, setup and hold in the flow | | +11.1 ps at SS, +1.8 ps at FF | run 22, `final.rpt` |
| Throughput | 16 cycles per spectrum at 64 pairs | 16.00 | run 18, sign-off `bench` (`test=workload`) |
| Latency | 38 + 64/LANES = 54 cycles | 42 | run 18, sign-off `bench` (`test=workload`) |
| LANES | 4, 5 or 6 | 4 (ID register) | bench `test=workload` |
| Placed cells | about 50,000 | 71,233 (51,602 synthesized) | run 22, `final.rpt` |
| Starting utilization | 54% | 54.2% | run 04 |
| Outline | H = 1.4 W | 141.2 x 197.6 um | run 04 |
| SLVT share | at most 35% of cells | 20.4% | run 22, target check |
| Flops behind clock gates | at least 90% | 99.3% | run 22, target check |
| Idle power / full load | at most 12% | 2.4% | run 22, power check |
| Tracking power / full load | at most 20% | 6.5% | run 22, power check |
| Clock tree at SS | mean 550 ps, spread 80 ps, SRAM 40 ps | 451.0 ps, 94.5 ps (missed), 15.1 ps | run 22, target check |
| Port skew at SS | 47.05 ps | 53.6 ps (missed) | run 18, sign-off `clocks` |
| Static IR drop | 3% per rail | 2.05% (14.3 mV) on VDD | run 18, sign-off `ir` |

The whole sign-off run on run 18 gave the next verdicts.

| Verdict | Checks |
|---|---|
| PASS | lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, electrical, sdc, constrained, exceptions, goals, faults |
| FAIL | slack (hold at four input ports), clocks (port skew of one scan chain end) |
| N/A | frozen, antenna (the kit has no antenna rules), rebuilt (no view committed yet), levels, record (`--record` run) |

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

A clean clone with an empty HOME ran it in 14 min 12 s at commit db22e4a
(`ci: 8 passed, 0 failed`), while a layout run shared the machine.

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
