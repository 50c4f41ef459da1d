# Amblygonite-TED

Amblygonite-TED is the timing error detector of a 68 GBd coherent optical DSP.
It takes spectra of both polarizations from the chromatic-dispersion stage,
forms the 2x2 cross-polarization correlation matrix over a band-edge window,
takes the phase of its determinant with a CORDIC and closes a PI loop that
sends a 24-bit timing-phase word to the interpolator once per spectrum. It is
an ASAP7 hard macro at 1.0625 GHz (941 ps) with four `fakeram7_64x256` SRAMs,
full scan and clock gating.

![Layout of the ted level, release 1.2, run 34](runs/layout.png)

The picture is the final database of the ECO layout of run 34 in
[runs/runs.csv](runs/runs.csv), the release run of 1.2, drawn by `make
release-picture BUILD_DIR=build/freeze` (`flow/picture.tcl` and
`flow/picture.py`). It shows the die outline, the four SRAMs along the
north edge, the placed cells coloured by unit, the M8 and M9 straps as thin
lines and the signal pins on their edges by group. The fetch fills the
channel between the SRAM columns, and the lanes, the back end and the
control logic lie below. Clock tree cells are drawn as "other". The 29
cells of the ECO lie beside their siblings in the APB, snapshot and loop
filter logic and are named in the run record.
[runs/place.png](runs/place.png) colours the placed cells by unit on the
placement database of run 27 (release 1.0.1).

## Status

Every figure of this page comes from run 34 at commit e4b1df7 (release
1.2), unless a sentence or row names another run.

Release 2.0 is in progress. The tree holds release 1.2's RTL, model and
testbench as sources (the loop freeze is no longer an ECO), the eight
ID.VERSION bits from paired tie cells (ID still reads 0x7ED00204), release
1.2's footprint, 54 groups of spare cells and the clock root trim. Its first
layout is run 35 at commit 5f801c2
([runs/35_first_layout_2_0.rst](runs/35_first_layout_2_0.rst)). There every
check of the sign-off command passed but `rebuilt`, whose views were
release 1.1's until commit 47a0e18 committed run 35's, and `record`, whose
rows are release 1.1's until a release run renews them with `--record`.
Every project check passed, and the target check's fault case, which
stopped on a spare cell, passed by hand after its fix (commit 36f8426).
With both commits, `--release` on run 35's build passed 31 checks, among
them `faults` (7 of 7) and `rebuilt` (10 of 10), and failed only
`record`.
Run 35 gives setup +9.1 ps at SS, hold +7.6 ps at FF, port skew 24.2 ps,
IR drop 1.90% on VDD, 65,661 placed cells (756 of them spares) and each
clock's register mean within 7.6 ps of release 1.2's. `frozen` held ports,
pins, pin order and outline to release 1.2's footprint, and the LEF equals
release 1.2's byte for byte. Release 2.0 is not yet released: its release
run, one clean `make signoff RECORD=--record` and then `--release`, has not
been made. Release 1.2 builds from commit e4b1df7 and release 1.1 from
commit 54c3c69, each with `make signoff` in a clean clone of its own
commit.

Release 1.2 is commit e4b1df7 and run 34
([runs/34_release_1_2.rst](runs/34_release_1_2.rst), notes in
[doc/release_1.2.rst](doc/release_1.2.rst)). It adds the loop freeze
(CTRL[1] FREEZE, STATUS[3] FREEZE, ID version 02) to release 1.1 as a
functional ECO on release 1.1's routed database. Run 34 is `make signoff
RECORD=--record` from a clean clone of that commit with an empty build
folder. It builds release 1.1 from RTL, then the ECO, and runs both
sign-off configurations and the project's checks on both layouts, and it
ended `signoff: 25 passed, 0 failed`.

| Configuration | Layout | Run | Verdict |
|---|---|---|---|
| `signoff/ted.toml` | release 1.1, `build/ted` | `--record` | **`SIGNOFF PASS`**, 30 checks passed |
| `signoff/ted_freeze.toml` | release 1.2, `build/freeze` | `--record` | **`SIGNOFF PASS`**, 31 checks passed |
| `signoff/ted_freeze.toml` | release 1.2, `build/freeze` | `--release` | **`SIGNOFF PASS`**, 32 checks passed (`faults` 5 of 5, `record` 29 of 29) |

The ECO layout keeps release 1.1's outline, pins, clock tree and every
placed cell. It adds 27 cells and 2 hold buffers (**64,578 placed
cells**) and gave new wires to 92 nets. Setup is +10.4 ps at SS, hold
+8.1 ps at FF, port skew 25.4 ps against 47.05 ps, balanced spread of
the clock tree 53.3 ps against 80 ps and IR drop 1.91% on VDD. The
equivalence check holds the ECO layout against the synthesis of the
patched RTL, and `frozen` held 7 of 7 against release 1.1's final
database of the same run. `signoff/pending` is empty.

Release 1.1 is commit 54c3c69 and run 31
([runs/31_release_1_1.rst](runs/31_release_1_1.rst), notes in
[doc/release_1.1.rst](doc/release_1.1.rst)). Run 31 is `make signoff
RECORD=--record` from a clean clone of that commit with an empty build
folder. It gives **`SIGNOFF PASS`** with 30 checks passed, and `make
signoff` ended `signoff: 13 passed, 0 failed` at that commit: setup +10.4 ps at SS, hold
+8.2 ps at FF and +16.0 ps at TT in both modes, port skew 25.5 ps against
47.05 ps, balanced spread of the clock tree 53.4 ps against 80 ps, clock
slew 31.0 ps at TT, IR drop 1.91% on VDD and 1.36% on VSS, and `rebuilt` 9 of 9 on the
committed views. `signoff run signoff/ted.toml --release` on the same
build gives **`SIGNOFF PASS`** with 31 checks passed, every fault entry
among them, so release 1.1 meets the release bars. Every stage database
of run 31 equals that of trial ABC of run 30 byte for byte. Run 34 built
release 1.1 again on a new machine, and its committed views and its
netlists equal run 31's byte for byte. `signoff/pending` is empty.

Release 1.1 recovers area: global placement keeps its repair virtual, and
the flow's hold margins are sized from a routed layout. Its layout has
**64,549 placed cells** (10,193.2 um2), against 70,719 in release 1.0.1
and the first estimate of about 50,000; the 60,000 that release 1.1 aimed
at is missed by 4,549. Specification 12.2 gives the cells by origin and
what holds the count there, and the run records 30 to 32 the trials.

Release 1.0.1 is commit 6820042 and run 29
([runs/29_release_1_0_1.rst](runs/29_release_1_0_1.rst), notes in
[doc/release_1.0.1.rst](doc/release_1.0.1.rst)): `SIGNOFF PASS` with 30
checks and `--release` `SIGNOFF PASS` with 31 checks, 70,719 cells. A
checkout of commit 6820042 still builds its layout.

Release 1.0 is commit 052ee08 and run 26
([doc/release_1.0.rst](doc/release_1.0.rst)). Its sign-off gave `SIGNOFF
PASS` with 30 checks, and `signoff run signoff/ted.toml --release` gave
`SIGNOFF FAIL` on `faults`. The target check's fault entry must pass on a
clean copy first, and the target check failed there on the balanced spread
(89.6 ps against 80 ps). The entry could not have planted its fault
either, because its case read two variables that only the target check's
own session sets. Commit 5e86b89 closed the spread (run 27) and commit
6820042 the fault entry.

Run 33 ([runs/33_loop_freeze_eco.rst](runs/33_loop_freeze_eco.rst)) was
the first build of the ECO, in the working tree of commit bbd9987 on run
31's stage databases. Its ECO layout and views equal run 34's, and the
committed views in `views/freeze` at commit e4b1df7 come from it. At that
commit the RTL, model and bench changes of release 1.2 are patches in
`eco/`, applied to a copy in `build/eco`, and `eco/freeze_*.tcl` edit,
place, route and repair the database of release 1.1 into `build/freeze`.

Hand-off files, built by `make views` into `build/ted/views/`. The
committed views and spare map in `views/` are run 35's, the first layout of
release 2.0; those of releases 1.1 and 1.2 are in their own commits
(`views/` at 54c3c69 and `views/freeze` at e4b1df7).

| File | Content | Committed |
|---|---|---|
| `ted.gds` | Layout, SRAMs as the platform's cells | no (size and SHA-256 in the release notes) |
| `ted.lef` | Abstract: pins, M1 to M7 obstruction, M8 and M9 supply pins | `views/` |
| `ted_{func,shift}_{slow,typical,fast}.lib` | Timing models, one corner a session, no driving cells | `views/` |
| `ted_func.sdc`, `ted_shift.sdc` | Hand-off SDC of each mode | `views/` |
| `ted_spares.rpt` | Spare map: place, cells and tie net of each group | `views/` |
| `ted.v`, `ted_pg.v` | Final netlist without and with supply pins | no |
| `ted.spef` | Final extraction | no |

The power report ([doc/power.rst](doc/power.rst)) gives run 31's figures
beside run 29's, and the integration notes
([doc/integration.rst](doc/integration.rst)) give those of release 1.2
from run 34.

Open:
- The placed count: 64,549 in release 1.1 (64,578 with the ECO of release
  1.2) against the 60,000 that release 1.1 aimed at.
  The largest groups left are the synthesized cells (51,577), the repair
  after placement (3,859, most of it on the capture data, which runs from
  the west edge to an SRAM on each side, and on the fetch's select flops
  of 64 loads each) and the clock stage's hold buffers (3,411, of which
  1,977 on `sp_*`). Trials after release 1.1
  ([runs/32_hold_trials.rst](runs/32_hold_trials.rst)) judged at global
  route saved at most 362 cells: less hold margin on `sp_*` and at the
  SRAMs (E), the SRAMs' hold left to global routing (F, where it came back
  whole) and an earlier clock at the capture registers (G, which moves the
  hold to the SRAM write data and uses 41.5 ps of the 47.05 ps port skew
  bound). None is taken, and no further change is planned that would
  reach 60,000 without the RTL or the floorplan.

## Known weaknesses

- Loop freeze ECO: the patched bench cannot see the cycle at which a
  commit is taken, so the beat-0 sweep allows either outcome within 2
  cycles of the measured take, and repeated frozen words are matched to
  spectra by latency alone where commits toggle ENABLE. The patched bench
  splits its run dispatch into one process a run to keep its build short.
- The ECO's goals were set before its first sign-off run, when the plan
  still routed every signal wire again, so `nets_rerouted` (at most
  65,300, 92 measured) and `cells_removed` (at most 346, 0 measured) are
  loose bounds.
- Routing on release 1.1's database stops with DRT-1231 on
  `u_fetch.a_y[1500]_reg/D` unless that pin's net is routed again too;
  the cause inside the router was not found.
- Two makes started at once in one tree race on the stamps of the base
  stages, and a killed make deletes a stamp, which starts the base flow
  again. Run one make at a time in a build folder.
- The base flow's ECO stage reported a WNS of -973.0 ps after its hold
  swaps in run 31, the stale incremental worst slack that OpenSTA keeps
  after `swapMaster`. Since commit 5f801c2 the stage finds all arrivals
  again before it reads its figures (5.5 ps on run 34's database, equal to
  a fresh session). Release 1.1's and 1.2's reports keep the old figure.
- Release 2.0's root trim estimates the routed register means from run 34's
  offsets between the clock stage and the final database. In run 35 it
  missed `clk` at SS by 6.8 ps, and the mean ended 7.6 ps after release
  1.2's, 2.4 ps inside its 10 ps window.
- Run 35 has 65,661 placed cells with the spares, 161 over the 65,500
  that release 2.0 aimed at. Its placement started 10 ps worse than run
  34's, and the clock stage added 377 more setup repair cells and 334 more
  hold buffers.
- In mode `shift`, OpenSTA warns (STA-1521) on each spare flop's SE pin,
  since the SDC's case value of 1 meets the tie's 0. The spare flops have
  no timing path, so no check is affected.

- Four mutants survive the bench (28 of 30 and 18 of 20 caught, both bars
  met). The reset of the loop filter's zero-determinant flag changes no output,
  because the stretched reset clears its source first. The core's view of the
  APB reset (its synchronizer's first stage stuck, or its output stuck in the
  commit take) changes only an outcome that the interface leaves free (a
  commit that meets an APB reset is dropped or taken whole). The
  accumulator's term in the root clock enable changes only power, since the
  fetch's spacing counter keeps the gate open longer.
- The placed count is 29% over the first estimate of 50,000 at the
  smallest legal `LANES` and 4,549 over the 60,000 that release 1.1 aimed
  at (64,549 in run 31); specification 12.2 gives the breakdown, and the
  area trials of runs 30 and 32 the causes.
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
- The Liberty models' delays to outputs lie up to 0.67 ps under flat
  timing in run 31 (`apb_prdata[18]` at SS; 0.87 ps in run 29). The model writer gives each
  output its port wire's capacitance as a pin capacitance, which a top
  leaves out of the load, so the views of release 1.0 were up to 3.99 ps
  early, and run 27's missed the view check's 4.0 ps tolerance (4.15 ps).
  Since commit 6a3c894 the view stage folds that capacitance into the
  tables.
- The clock stage's estimate of a long clock wire is pessimistic: the
  branch to `u_mem_ax` came 41.9 ps after the register mean on the
  estimate and 2.7 ps after it once routed (run 18), so the SRAM branch
  rule of specification 8.6 acts on the estimate. The error differs from
  branch to branch: the loop filter's registers led the mean by 30.4 ps on
  the estimate and by 49.3 ps routed (run 23).
- The balanced group of the clock tree spreads over 53.4 ps at SS in run
  31 against the 80 ps budget (63.4 ps in release 1.0.1, 89.6 ps in
  release 1.0). The early-gate pad
  adds whole buffer steps (about 24 ps), so a gate padded for a small lead
  can set the late end, as a fetch gate padded for 12.1 ps of lead did in
  run 26.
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
| Core clock, setup at SS | no negative slack at 941 ps | +10.4 ps | run 34, ECO sign-off `slack` |
| Hold at SS, TT and FF | no negative slack | +21.4, +16.0 and +8.1 ps | run 34, ECO sign-off `slack` |
| Throughput | 16 cycles per spectrum at 64 pairs | 16.00 | run 34, ECO sign-off `bench` (`test=workload`) |
| Latency | 38 + 64/LANES = 54 cycles | 42 | run 34, ECO sign-off `bench` (`test=workload`) |
| LANES | 4, 5 or 6 | 4 (ID register) | bench `test=workload` |
| Placed cells | about 50,000 (first estimate); at most 60,000 for release 1.1 | 64,578 (51,395 synthesized from the patched RTL); 64,549 in release 1.1 | run 34, ECO sign-off `placement` |
| Starting utilization | 54% | 54.2% | run 04 |
| Outline | H = 1.4 W | 141.2 x 197.6 um | run 04 |
| SLVT share | at most 35% of cells | 23.8% | run 34, ECO target check |
| Flops behind clock gates | at least 90% | 99.3% | run 34, ECO target check |
| Idle power / full load | at most 12% | 2.5% | run 34, ECO power check |
| Tracking power / full load | at most 20% | 6.6% | run 34, ECO power check |
| Clock tree at SS | mean 550 ps, spread 80 ps, SRAM 40 ps | 435.5 ps, 53.3 ps, 23.2 ps | run 34, ECO target check |
| Clock slew at TT | 60 ps | 31.0 ps | run 34, ECO sign-off `clocks` |
| Port skew at SS | 47.05 ps | 25.4 ps | run 34, ECO sign-off `clocks` |
| Static IR drop | 3% per rail | 1.91% (13.4 mV) on VDD, 1.36% on VSS | run 34, ECO sign-off `ir` |

The sign-off runs of run 34 gave the next verdicts. `frozen` and `goals`
hold the ECO against release 1.1's database and the ECO plan.

| Verdict | `signoff/ted_freeze.toml` (release 1.2) | `signoff/ted.toml` (release 1.1) |
|---|---|---|
| PASS | lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, goals, faults; with `--release` also record | the same but frozen |
| N/A | antenna (the kit has no antenna rules), levels, record (`--record` run) | frozen, antenna, levels, record |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `ted` |
| `tb/` | Top-level self-checking testbench, its reference package, the SRAM model |
| `model/` | Bit-exact Python reference model, channel generator, vector writer |
| `tests/` | Unit benches (`back`, `ctrl`), the fetch schedule simulation, test inputs in `tests/cases/` |
| `constraints/` | SDC for modes `func` and `shift` (and the flow's own mode), release 1.2's footprint |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | Sign-off configuration, locked limits, pending items |
| `views/` | Committed hand-off views and spare map (run 35, release 2.0's first layout) |
| `doc/` | Specification, interface, design review, integration notes |
| `runs/` | Run table, run records and the layout picture |

## Tools

The project needs the installed tools Yosys (with `read_slang`), OpenROAD,
OpenSTA, Verilator, Icarus Verilog, KLayout, `patch`, Python 3 with NumPy, the ASAP7
platform under `$FLOW_HOME/platforms/asap7`, and the `signoff` command, which
is the project's sign-off. Only `SIGNOFF PASS` from `signoff run
signoff/ted.toml` signs the block off.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

A clean clone with an empty HOME ran it in 16 min 14 s at commit 957e6b4
(`ci: 8 passed, 0 failed`). Its `mutants` check caught 28 of 30 and 18 of
20 tool mutants on the merged RTL, as in release 1.2. The ECO copy's steps
of release 1.2 are gone with the ECO. Placement takes longer there since
commit 460f677, because the repair after placement does the buffering that
the placer kept before.

Other targets:

| Target | Does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `place`, `scan`, `cts` | Flow stages up to the clock tree; each reruns only when the content of its inputs changes |
| `make global-route`, `route`, `eco`, `final`, `gds` | Routing, the ECO on the routed database, fill and final views, the GDS stream |
| `make views` | Hand-off views under `build/ted/views`: Liberty for each mode at SS, TT and FF (one corner a session, no driving cells), the abstract LEF, the hand-off SDC of each mode, the netlists with and without supply pins, the SPEF and the GDS |
| `make check-views` | The Liberty models against flat timing at SS and FF in both modes, the LEF against the final database; with a `-fault` case that must fail |
| `make signoff` | Builds the GDS and views, then runs the project's checks (the three loop freeze mutants among them) and the sign-off command |
| `make release-views` | Copies the Liberty models, the LEF, the hand-off SDC and the spare map of a build into `views/` |
| `make release-manifest` | Size and SHA-256 of every hand-off file of a build (`build/ted/views/manifest.txt`) |
| `make power-report RUN=N` | The power report of a build (`build/ted/power_report.rst`, committed as `doc/power.rst`); with `BEFORE=DIR BEFORE_RUN=M` it adds a table against an earlier run's build |
| `make integration-figures` | Pins, strap ends, clock arrivals and port slack of a build for the integration notes |
| `make release-picture` | Layout picture of a build's final database: cells by unit, SRAMs, M8 and M9 straps, pins by group (`build/ted/layout_units.png`) |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | Holds the placed design to the floorplan and scan targets |
| `make check-scan-shift`, `check-targets`, `check-power` | Scan shift simulation, gating, SLVT and clock tree targets (register means against release 1.2's among them), idle and tracking power ratios; each with a `-fault` case that must fail |
| `make check-spares` | Spare groups, ties, open outputs, clock and chain nets and the distance from every row site to a group; with a `-fault` case that must fail |
| `make footprint FOOTPRINT_DEF=...` | Writes `constraints/ted_footprint.def`, release 1.2's outline, rows, SRAMs and pins, from a final DEF of release 1.2 |
| `make ci` | Model tests, lock, design, bench, coverage and mutant checks, four-state run, flow through placement, early sign-off, floorplan check, each check with its fault case |
| `bash tests/fetch_schedule/run.sh` | Cycle simulation of the read schedule |
| `bash tests/back/run.sh`, `bash tests/ctrl/run.sh` | Unit benches |
| `bash tests/four_state/run.sh` | Four-state power-up run in Icarus |

Run 31 is `make signoff RECORD=--record` from a clean clone with an empty
build folder. It ended `signoff: 13 passed, 0 failed`, and every fault
case failed as it must. `make release-views` copies
the hand-off views of a build into `views/`, where the sign-off run's
`rebuilt` check compares them with those that it builds.

Sign-off that the `signoff` command does not make is covered by the
project's own scripts: the scan shift simulation, the four-state run, the
power ratios, the gating, SLVT and clock tree targets, and the check of
the hand-off views against flat timing and the final database. `make
signoff` builds the views and the cell breakdown first, and stops if
either fails. The design is flat, so no timing across levels is run.

`build/` holds every result and is not committed.
