# Amblygonite-TED

Amblygonite-TED is the timing error detector of a 68 GBd coherent optical DSP.
It takes spectra of both polarizations from the chromatic-dispersion stage,
forms the 2x2 cross-polarization correlation matrix over a band-edge window,
takes the phase of its determinant with a CORDIC and closes a PI loop that
sends a 24-bit timing-phase word to the interpolator once per spectrum. It is
an ASAP7 hard macro at 1.0625 GHz (941 ps) with four `fakeram7_64x256` SRAMs,
full scan and clock gating.

![Routed layout of the ted level](runs/layout.png)

The picture is the routed layout of run 23 in [runs/runs.csv](runs/runs.csv),
drawn from its GDS with M3 to M7 only: the SRAM columns lie along the north
edge, the fetch fills the channel between them, and the lanes, the back end
and the control logic lie below. [runs/place.png](runs/place.png) colours
the placed cells of run 23 by unit.

## Status

Run 25 ([runs/25_gates_repadded.rst](runs/25_gates_repadded.rst)) gives
`SIGNOFF PASS` with 30 checks passed, on the layout of commit 5301f44,
whose clock stage pads the early gates again after the branch balance:
setup +7.6 ps at SS, hold +8.9 ps at FF and +15.3 ps at TT in both modes,
port skew 33.8 ps against 47.05 ps, clock slew 31.0 ps at TT, IR drop
1.96% on VDD. Its checks and sign-off ran at commit 052ee08, after the
cell breakdown had stopped `make signoff` on the second pad row, so it is
not a single-commit run, and the block is **not yet signed off by a run of
record**. Of the project's checks only the target check fails, on the
balanced group spread (89.6 ps against 80 ps).

Run 23 ([runs/23_timing_word_skew.rst](runs/23_timing_word_skew.rst),
commit 3db2e7e) is the last whole single-commit run: `SIGNOFF FAIL` on
`clocks` alone (port skew 49.9 ps on the 25 timing-word registers). Run 24
([runs/24_views_rebuilt.rst](runs/24_views_rebuilt.rst)) rebuilt run 23's
committed views byte for byte from a clean clone (`rebuilt` 9 of 9), and
its final database equalled run 23's.

Run 26 is the clean build of commit 052ee08, which holds run 25's views in
`views/` under `[[rebuilt]]`. It is the release run of 1.0 and had reached
the clock stage when this page was written; it has given no figure.

Open:
- Release 1.0: run 26's verdict, then `signoff run signoff/ted.toml
  --release`, release notes, and the power report and integration notes
  renewed from it. The power report and the integration notes now give run
  23's figures.
- The balanced group's spread at SS, 89.6 ps in run 25 against the 80 ps
  budget (`signoff/pending`): `u_atan`'s gate, which no pad pass takes,
  sets the early end.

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
  smallest legal `LANES` (71,233 in runs 22 and 23); specification 12.2 gives the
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
  name; four scan-swap sessions then gave one database, a second build
  of run 22's commit was equal to run 22 byte for byte up to global route,
  and run 23 repeated run 22's final figures on another machine of the same
  kind. The final databases of runs 22 and 23 were not compared byte for
  byte, since run 22's build was lost with its machine.
- `duplicates` shows repeated code in the flow that runs of record use:
  the gate loop of the early-gate pad and of the port-gate move in
  `flow/cts.tcl`, and the register walks `leaf_registers` and
  `gate_registers` in `flow/clock_procs.tcl`. They are left as they are
  while the runs of that code are open, since a merge changes the flow's
  inputs.
- The Liberty models' delays to outputs can lie up to about 4 ps under
  flat timing: `apb_prdata[7]`'s clock-to-output was 4.01 ps early at SS
  in run 18 (0.01 ps over the view check's tolerance), of which the port's
  own wire takes 1.31 ps. The views of runs 22 and 23 met the tolerance on
  every item (3.2 ps on `apb_prdata[7]`, 3.5 ps on `apb_prdata[8]` in run 23).
- The clock stage's estimate of a long clock wire is pessimistic: the
  branch to `u_mem_ax` came 41.9 ps after the register mean on the
  estimate and 2.7 ps after it once routed (run 18), so the SRAM branch
  rule of specification 8.6 acts on the estimate. The error differs from
  branch to branch: the loop filter's registers led the mean by 30.4 ps on
  the estimate and by 49.3 ps routed (run 23).
- The balanced group of the clock tree spreads over 94.5 ps at SS
  against the 80 ps budget (runs 22 and 23; 99.6 ps in run 18); small
  gates under `u_accum`'s gate set the late side and small gates whose
  chains were trimmed after their pad the early side.
- In OpenSTA a constant 1 at a clock gate's SE disables the gate's
  unconditioned rising arc, so the shift-mode SDC holds the scan flops'
  SE at 1 and leaves the gates' SE free. The hand-off shift SDC states the
  mode at `scan_en` instead, as a chip SDC does, so a top timed flat in
  OpenSTA must hold the scan flops' SE pins as the block's SDC does.
- A Verilator build of the bench with default C++ optimization takes over 20
  minutes outside `signoff`, because every bench task is inlined into one
  coroutine. `signoff` builds it in about two minutes.

## Targets and results

The next table gives each target of the specification against the measured
figure and the run that gave it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS | no negative slack at 941 ps | +11.1 ps | run 23, sign-off `slack` |
| Hold at SS, TT and FF | no negative slack | +26.7, +16.2 and +1.8 ps | run 23, sign-off `slack` |
| Throughput | 16 cycles per spectrum at 64 pairs | 16.00 | run 23, sign-off `bench` (`test=workload`) |
| Latency | 38 + 64/LANES = 54 cycles | 42 | run 23, sign-off `bench` (`test=workload`) |
| LANES | 4, 5 or 6 | 4 (ID register) | bench `test=workload` |
| Placed cells | about 50,000 | 71,233 (51,602 synthesized) | run 23, sign-off `placement` |
| Starting utilization | 54% | 54.2% | run 04 |
| Outline | H = 1.4 W | 141.2 x 197.6 um | run 04 |
| SLVT share | at most 35% of cells | 20.4% | run 23, target check |
| Flops behind clock gates | at least 90% | 99.3% | run 23, target check |
| Idle power / full load | at most 12% | 2.4% | run 23, power check |
| Tracking power / full load | at most 20% | 6.5% | run 23, power check |
| Clock tree at SS | mean 550 ps, spread 80 ps, SRAM 40 ps | 451.0 ps, 94.5 ps (missed), 15.1 ps | run 23, target check |
| Clock slew at TT | 60 ps | 40.0 ps | run 23, sign-off `clocks` |
| Port skew at SS | 47.05 ps | 49.9 ps (missed) | run 23, sign-off `clocks` |
| Static IR drop | 3% per rail | 1.96% (13.7 mV) on VDD, 1.25% on VSS | run 23, sign-off `ir` |

The whole sign-off run on run 23 gave the next verdicts.

| Verdict | Checks |
|---|---|
| PASS | lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, slack, electrical, sdc, constrained, exceptions, goals, faults |
| FAIL | clocks (port skew of the 25 timing-word registers at SS) |
| N/A | frozen, antenna (the kit has no antenna rules), rebuilt (no view committed at its commit), levels, record (`--record` run) |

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

A clean clone with an empty HOME ran it in 13 min 45 s at commit 00587f3
(`ci: 8 passed, 0 failed`), while a layout run shared the machine.

Other targets:

| Target | Does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `place`, `scan`, `cts` | Flow stages up to the clock tree; each reruns only when the content of its inputs changes |
| `make global-route`, `route`, `eco`, `final`, `gds` | Routing, the ECO on the routed database, fill and final views, the GDS stream |
| `make views` | Hand-off views under `build/ted/views`: Liberty for each mode at SS, TT and FF (one corner a session, no driving cells), the abstract LEF, the hand-off SDC of each mode, the netlists with and without supply pins, the SPEF and the GDS |
| `make check-views` | The Liberty models against flat timing at SS and FF in both modes, the LEF against the final database; with a `-fault` case that must fail |
| `make signoff` | Builds the GDS and views, then runs the whole sign-off and the project's checks on the final layout |
| `make release-views` | Copies the Liberty models, the LEF and the hand-off SDC of a build into `views/` |
| `make power-report RUN=N` | The power report of a build (`build/ted/power_report.rst`, committed as `doc/power.rst`) |
| `make integration-figures` | Pins, strap ends, clock arrivals and port slack of a build for the integration notes |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | Holds the placed design to the floorplan and scan targets |
| `make check-scan-shift`, `check-targets`, `check-power` | Scan shift simulation, gating, SLVT and clock tree targets, idle and tracking power ratios; each with a `-fault` case that must fail |
| `make ci` | Model tests, lock, design, bench, coverage and mutant checks, four-state run, flow through placement, early sign-off, floorplan check, each check with its fault case |
| `bash tests/fetch_schedule/run.sh` | Cycle simulation of the read schedule |
| `bash tests/back/run.sh`, `bash tests/ctrl/run.sh` | Unit benches |
| `bash tests/four_state/run.sh` | Four-state power-up run in Icarus |

Run 23 is `make signoff RECORD=--record` from a clean clone with an empty
build folder. It ended `signoff: 11 passed, 2 failed`: the sign-off
command's verdict (FAIL, see Status) and the target check's balanced
spread. Every fault case failed as it must. `make release-views` copies
the hand-off views of a build into `views/`, where the sign-off run's
`rebuilt` check compares them with those that it builds.

Sign-off that the `signoff` command does not make is covered by the
project's own scripts: the scan shift simulation, the four-state run, the
power ratios, the gating, SLVT and clock tree targets, and the check of
the hand-off views against flat timing and the final database. `make
signoff` builds the views and the cell breakdown first, and stops if
either fails. The design is flat, so no timing across levels is run.

`build/` holds every result and is not committed.
