# ==============================================================================
# report.py  Power report of the ted level in reStructuredText
# ==============================================================================

import argparse
import csv
import hashlib
import os
import re
import subprocess
import sys

# The check's own readers and limits, imported without leaving a cache
# in the source tree
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ratios

LOADS = ("workload", "tracking", "idle")
NAMES = {"workload": "Full", "tracking": "Tracking", "idle": "Idle"}

# Specification, 12.4 Power
TRAFFIC = {
    "workload": "One spectrum every 16 cycles, 64 pairs",
    "tracking": "One spectrum every 256 cycles, 32 pairs",
    "idle": "No spectra",
}

# Gates listed one by one: the root and every gate above this many sinks
ROOT_GATE   = "u_ctrl.u_root_gate.u_icg"
LARGE_GATE  = 100
CORNERS     = {"slow": "SS", "fast": "FF"}

WINDOW_START = re.compile(r"^POWER window start ([\d.]+) ns$")
WINDOW_END   = re.compile(r"^POWER window end ([\d.]+) ns, (\d+) clk cycles, (\d+) timing words, (\d+) bench errors$")
VERDICT      = r"^{load} / workload: (?P<ratio>[\d.]+)%, limit (?P<limit>\d+)%  (?P<verdict>PASS|FAIL)$"
GATED        = re.compile(r"^total\s+(\d+)\s+(\d+)\s+([\d.]+)%$")
GATED_SPARES = re.compile(r"^with spares\s+(\d+)\s+(\d+)\s+([\d.]+)%$")
GATED_TARGET = re.compile(r"^flops behind clock gates \(%\)\s+([\d.]+)\s+>= ([\d.]+)\s+(PASS|FAIL)$")


class Failure(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Failure(f"{path} missing or empty")
    with open(path) as source:
        return source.read()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def one(pattern, text, path, what):
    found = [pattern.match(line.strip()) for line in text.splitlines()]
    found = [match for match in found if match]
    if len(found) != 1:
        raise Failure(f"{path}: {len(found)} lines of {what}, one expected")
    return found[0]


def plain(name):
    return name.replace("\\", "")


# ------------------------------------------------------------------------------
# Power check
# ------------------------------------------------------------------------------

def read_window_rules(path):
    text = read_text(path)
    rules = {}
    for name in ("SETTLE_CYCLES", "QUIET_CYCLES"):
        match = re.search(rf"localparam int {name}\s*=\s*(\d+);", text)
        if not match:
            raise Failure(f"{path}: no {name}")
        rules[name] = int(match.group(1))
    return rules


def read_power_check(power_dir, database, stamp_name=None):
    report_dir = os.path.join(power_dir, "report")
    summary = read_text(os.path.join(report_dir, "ratios.txt"))
    if "POWER PASS" not in summary.splitlines() and "POWER FAIL" not in summary.splitlines():
        raise Failure(f"{report_dir}/ratios.txt: no verdict line")

    # The power check stamps its parasitics with the database they came from
    stamp = read_text(os.path.join(power_dir, "parasitics.inputs"))
    digest = sha256(database)
    if f"{digest}  {stamp_name or database}" not in stamp.splitlines():
        raise Failure(f"{power_dir}/parasitics.inputs was not made from the present {database}")

    loads = {}
    for load in LOADS:
        log_path = os.path.join(power_dir, "loads", load, "sim.log")
        log = read_text(log_path)
        start = one(WINDOW_START, log, log_path, "window start")
        end = one(WINDOW_END, log, log_path, "window end")
        try:
            cells, clock, macro = ratios.read_power(os.path.join(report_dir, load, "power.json"))
            annotated = ratios.read_annotation(os.path.join(report_dir, load, "annotation.rpt"))
            bare, total = ratios.read_parasitics(os.path.join(report_dir, load, "parasitics.rpt"),
                                                 os.path.join(report_dir, load, "cells.txt"))
        except ratios.Failure as failure:
            raise Failure(str(failure))
        if int(end.group(4)) != 0:
            raise Failure(f"{log_path}: {end.group(4)} bench errors in the window")
        loads[load] = dict(start=float(start.group(1)), end=float(end.group(1)), cycles=int(end.group(2)),
                           words=int(end.group(3)), cells=cells, clock=clock, macro=macro,
                           annotated=annotated, bare=bare, total=total)

    # The ratios are taken again from the analyses and must agree with the
    # check's own lines.
    verdicts = {}
    for load in ratios.LIMITS:
        match = one(re.compile(VERDICT.format(load=load)), summary,
                    f"{report_dir}/ratios.txt", f"the {load} ratio")
        ratio = loads[load]["cells"]["total"] / loads[ratios.FULL_LOAD]["cells"]["total"]
        if f"{100.0 * ratio:.1f}" != match.group("ratio"):
            raise Failure(f"{load} ratio {100.0 * ratio:.1f}% differs from the check's {match.group('ratio')}%")
        verdicts[load] = dict(ratio=ratio, limit=ratios.LIMITS[load], verdict=match.group("verdict"))

    parasitics = read_text(os.path.join(power_dir, "parasitics.txt")).strip()
    return loads, verdicts, parasitics


# ------------------------------------------------------------------------------
# Target check
# ------------------------------------------------------------------------------

def read_targets(path, database, stamp_name=None):
    text = read_text(path)
    if os.path.getmtime(path) < os.path.getmtime(database):
        raise Failure(f"{path} is older than {database}")
    if f"check_targets: database {stamp_name or database}" not in text.splitlines():
        raise Failure(f"{path} was not made from {database}")
    count = one(GATED, text, path, "gated flop totals")
    target = one(GATED_TARGET, text, path, "the gating target")
    result = dict(flops=int(count.group(1)), gated=int(count.group(2)), share=float(target.group(1)),
                  limit=float(target.group(2)), verdict=target.group(3), spares=None)

    # Layouts from release 2.0 on count their spare flops on a row of their own
    spares = [GATED_SPARES.match(line) for line in text.splitlines()]
    spares = [match for match in spares if match]
    if len(spares) > 1:
        raise Failure(f"{path}: {len(spares)} lines for the count with spares")
    if spares:
        result["spares"] = dict(flops=int(spares[0].group(1)), gated=int(spares[0].group(2)),
                                share=float(spares[0].group(3)))
    return result


# ------------------------------------------------------------------------------
# Clock gate checks
# ------------------------------------------------------------------------------

def read_gating(gating_dir, database, spef):
    corners = {}
    for corner in CORNERS:
        path = os.path.join(gating_dir, f"{corner}.txt")
        read_text(path)
        for source in (database, spef):
            if os.path.getmtime(path) < os.path.getmtime(source):
                raise Failure(f"{path} is older than {source}")
        with open(path) as table:
            rows = list(csv.DictReader(table, delimiter="\t"))
        if not rows:
            raise Failure(f"{path}: no clock gates")
        gates = {}
        for row in rows:
            if row.get("corner") != corner or None in row.values():
                raise Failure(f"{path}: unparsed row for {row.get('gate')}")
            for side in ("setup", "hold"):
                try:
                    row[f"{side}_ps"] = float(row[f"{side}_ps"])
                except ValueError:
                    raise Failure(f"{path}: no {side} check at {row['gate']}")
            gates[plain(row["gate"])] = row
        corners[corner] = gates
    if set(corners["slow"]) != set(corners["fast"]):
        raise Failure(f"{gating_dir}: the corners list different gates")
    if ROOT_GATE not in corners["slow"]:
        raise Failure(f"{gating_dir}: no root gate {ROOT_GATE}")
    return corners


# ------------------------------------------------------------------------------
# Text
# ------------------------------------------------------------------------------

def table(title, header, rows, indent="   "):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = indent + "  ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", ""]
    lines.append(rule)
    lines.append(indent + "  ".join(f"{text:<{width}}" for text, width in zip(header, widths)).rstrip())
    lines.append(rule)
    for row in rows:
        lines.append(indent + "  ".join(f"{str(text):<{width}}" for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines + [""]


def heading(text, mark):
    return [text, mark * len(text), ""]


def paragraph(text):
    words = text.split()
    lines = []
    line = ""
    for word in words:
        if line and len(line) + 1 + len(word) > 78:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    return lines + [line, ""]


def milliwatts(value):
    return f"{1e3 * value:.3f}"


def slack(value):
    return f"{value:+.1f}"


def main_cells(text):
    if text == "-":
        return "-"
    cells = []
    for item in text.split(";"):
        name, master, delay = item.split()
        cells.append(f"{plain(name)} ({master.replace('_ASAP7_75t', '')}, {float(delay):.0f} ps)")
    return ", ".join(cells)


def generator_commit():
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                                check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "tests/power", "Makefile"],
                                 capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "an unknown commit"
    return f"commit {commit}" + (" with local changes" if changed else "")


def write_report(args, window, loads, verdicts, parasitics, targets, gating, before):
    source = f"run {args.run}" if args.run else f"the build in {os.path.dirname(args.database)}"
    tag = f", run {args.run}" if args.run else ""
    digest = sha256(args.database)[:12]
    full = loads[ratios.FULL_LOAD]
    lines = [
        f".. Generated by tests/power/report.py (make power-report) at {generator_commit()}",
        ".. from the power check, the target check and tests/power/gating.tcl. Do not edit.",
        "",
        "==============================",
        "Amblygonite-TED power report",
        "==============================",
        "",
    ]

    # --------------------------------------------------------------------------
    # Design
    # --------------------------------------------------------------------------

    slow = gating["slow"]
    lines += heading("1 Design", "=")
    lines += paragraph(
        f"The ``ted`` level is clocked by ``clk`` at 941 ps and ``pclk`` at 10 ns and holds {len(slow)} "
        f"``ICGx1`` clock gates. The root gate ``{ROOT_GATE}`` stops the core tree, and unit gates "
        f"below it stop each unit while it has no work. This report gives the standard-cell power of the "
        f"idle and tracking loads against full load, the share of flops behind clock gates and the setup and "
        f"hold slack of the gate enables.")
    lines += paragraph(
        f"Every figure of this report comes from {source} (final database sha256 {digest}...). The report is "
        f"generated by tests/power/report.py from the outputs of the power check (tests/power/run.sh), the "
        f"target check (flow/check_targets.tcl) and the gate enable analysis (tests/power/gating.tcl).")

    # --------------------------------------------------------------------------
    # Method
    # --------------------------------------------------------------------------

    lines += heading("2 Method", "=")
    lines += heading("2.1 Loads", "-")
    lines += paragraph(
        "Each load is one run of the self-checking testbench on the final netlist in Verilator, with zero "
        "cell delays. The activity of a load is dumped over a window of the same number of ``clk`` cycles "
        "for every load, and the run ends when the window closes. The window of a load with traffic opens "
        f"{window['SETTLE_CYCLES']} cycles after the first ``sp_first`` of the run, and the idle window "
        f"{window['SETTLE_CYCLES']} cycles after the APB has been quiet for {window['QUIET_CYCLES']} cycles. "
        "The next table gives the windows.")
    rows = []
    for load in LOADS:
        row = loads[load]
        rows.append([NAMES[load], f"``+test={load}``", TRAFFIC[load], f"{row['start']:.1f}", f"{row['end']:.1f}",
                     f"{row['cycles']:,}", row["words"]])
    lines += table(f"Bench loads{tag}",
                   ["Load", "Bench run", "Traffic", "Start (ns)", "End (ns)", "clk cycles", "Timing words"], rows)

    lines += heading("2.2 Analysis", "-")
    lines += paragraph("The power analysis of each load uses the settings of the next table.")
    annotated = min(row["annotated"] for row in loads.values())
    rows = [
        ["Netlist", "Final netlist (build/ted/final.v) and database (build/ted/final.odb)"],
        ["Activity", f"VCD of the window, {100.0 * annotated:.1f}% of pins annotated"],
        ["Corner", "ASAP7 TT Liberty (0.7 V, 25 C) of the LVT, RVT and SLVT cells"],
        ["Mode", "``func`` (``constraints/ted.sdc``), propagated clocks"],
        ["Parasitics", f"{parasitics[0].upper()}{parasitics[1:]}, {full['bare']:,} drivers without "
                       f"among {full['total']:,} cells with fill"],
        ["Power", "Sequential, combinational and clock tree cells, SRAM macros left out"],
    ]
    lines += table(f"Power analysis settings{tag}", ["Item", "Setting"], rows)

    # --------------------------------------------------------------------------
    # Results
    # --------------------------------------------------------------------------

    lines += heading("3 Results", "=")
    lines += heading("3.1 Ratios", "-")
    lines += paragraph(
        "The next table gives the load ratios and the share of gated flops against their limits, which are "
        "those of the Amblygonite-TED specification, sections 12.4 and 8.1. The share of gated flops comes "
        "from the target check on the final database." +
        (" The target counts functional flops only. The spare flops have their clock pins tied low and stand "
         "behind no gate, and the share with them is given below it." if targets["spares"] else ""))
    rows = []
    for load in ("idle", "tracking"):
        verdict = verdicts[load]
        rows.append([f"{NAMES[load]} / full load", f"<= {100.0 * verdict['limit']:.0f}%",
                     f"{100.0 * verdict['ratio']:.1f}%", verdict["verdict"]])
    rows.append(["Flops behind clock gates", f">= {targets['limit']:.0f}%",
                 f"{targets['share']:.1f}% ({targets['gated']:,} of {targets['flops']:,})", targets["verdict"]])
    if targets["spares"]:
        spares = targets["spares"]
        rows.append(["With spare flops", "", f"{spares['share']:.1f}% ({spares['gated']:,} of {spares['flops']:,})",
                     ""])
    lines += table(f"Power targets{tag}", ["Figure", "Limit", "Measured", "Verdict"], rows)

    lines += heading("3.2 Standard-cell power", "-")
    lines += paragraph(
        "The next table gives the standard-cell power of each load at TT. The clock tree column is the "
        "share of the total in clock buffers and gates, and the SRAM column gives the macro power that the "
        "ratios leave out.")
    rows = []
    for load in LOADS:
        row = loads[load]
        cells = row["cells"]
        rows.append([NAMES[load], milliwatts(cells["internal"]), milliwatts(cells["switching"]),
                     milliwatts(cells["leakage"]), milliwatts(cells["total"]),
                     f"{100.0 * row['clock'] / cells['total']:.1f}%", milliwatts(row["macro"])])
    lines += table(f"Standard-cell power at TT (mW){tag}",
                   ["Load", "Internal", "Switching", "Leakage", "Total", "Clock tree", "SRAM (left out)"], rows)

    if before:
        lines += heading("3.3 Before and after", "-")
        lines += paragraph(
            f"The next table compares each load's standard-cell power at TT and the three ratios with those of "
            f"run {args.before_run}, read from that run's power check and target check in the same way.")
        rows = []
        for load in LOADS:
            then = before["loads"][load]["cells"]["total"]
            now = loads[load]["cells"]["total"]
            rows.append([f"{NAMES[load]} load (mW)", milliwatts(then), milliwatts(now),
                         f"{100.0 * (now - then) / then:+.1f}%"])
        for load in ratios.LIMITS:
            then = 100.0 * before["verdicts"][load]["ratio"]
            now = 100.0 * verdicts[load]["ratio"]
            rows.append([f"{NAMES[load]} / full load", f"{then:.1f}%", f"{now:.1f}%", f"{now - then:+.1f} points"])
        then = before["targets"]["share"]
        rows.append(["Flops behind clock gates", f"{then:.1f}%", f"{targets['share']:.1f}%",
                     f"{targets['share'] - then:+.1f} points"])
        lines += table(f"Power before and after, runs {args.before_run} and {args.run or 'this build'}",
                       ["Figure", f"Run {args.before_run}", f"Run {args.run}" if args.run else "This build",
                        "Change"], rows)

    # --------------------------------------------------------------------------
    # Gate enables
    # --------------------------------------------------------------------------

    fast = gating["fast"]
    lines += heading("4 Clock gate enables", "=")
    lines += paragraph(
        "The enable of an ``ICGx1`` is latched while its clock is low, so it must settle before the rising "
        "edge of the gate's clock and hold after it. A gate high in the tree sees an early clock against "
        "enables launched from late leaf registers, which makes its setup the known risk of these checks. "
        "They are the Liberty setup and hold of ``ENA`` against ``CLK``, timed on the final database with "
        "its extracted parasitics (build/ted/final.spef) in mode ``func`` with the built tree and "
        "propagated clocks. Each corner is loaded alone in its own session, and the SDC's uncertainty and "
        "derates apply.")
    large = sorted(name for name, row in slow.items() if int(row["registers"]) + int(row["srams"]) > LARGE_GATE)
    listed = [ROOT_GATE] + [name for name in large if name != ROOT_GATE]
    root = slow[ROOT_GATE]
    lines += paragraph(
        f"The next table gives the root gate and the {len(large)} gates that drive more than {LARGE_GATE} "
        f"register or SRAM clock pins through their buffers. Gates named by number were inserted by synthesis "
        f"for register enables, so each gate is shown with the first register found below it. Sinks counts "
        f"those pins, and the root gate's {int(root['gates'])} gates below it clock "
        f"{int(root['registers_below']):,} registers and {int(root['srams_below'])} SRAMs in all. Slacks are "
        f"in ps.")
    rows = []
    for name in listed:
        row = slow[name]
        rows.append([f"``{name}``", f"``{plain(row['first_register'])}``", row["clock"],
                     int(row["registers"]) + int(row["srams"]), slack(row["setup_ps"]), slack(row["hold_ps"]),
                     slack(fast[name]["setup_ps"]), slack(fast[name]["hold_ps"])])
    lines += table(f"Clock gate enable slack (ps){tag}",
                   ["Gate", "First register", "Clock", "Sinks", "SS setup", "SS hold", "FF setup", "FF hold"], rows)

    def worst(corner, side):
        name = min(gating[corner], key=lambda gate: gating[corner][gate][f"{side}_ps"])
        return name, gating[corner][name][f"{side}_ps"]

    setup_gate, setup_slack = worst("slow", "setup")
    hold_gate, hold_slack = worst("fast", "hold")
    fast_setup_gate, fast_setup_slack = worst("fast", "setup")
    slow_hold_gate, slow_hold_slack = worst("slow", "hold")
    negative = [f"{name} {CORNERS[corner]} {side}" for corner in CORNERS for name, row in gating[corner].items()
                for side in ("setup", "hold") if row[f"{side}_ps"] < 0.0]
    lines += paragraph(
        f"Over all {len(slow)} gates the worst setup slack is {slack(setup_slack)} ps at SS (``{setup_gate}``) "
        f"and {slack(fast_setup_slack)} ps at FF (``{fast_setup_gate}``), and the worst hold slack is "
        f"{slack(hold_slack)} ps at FF (``{hold_gate}``) and {slack(slow_hold_slack)} ps at SS "
        f"(``{slow_hold_gate}``). "
        + (f"{len(negative)} checks have negative slack." if negative else "No check has negative slack.")
        + f" The enable path of ``{setup_gate}`` at SS starts at "
        f"``{plain(slow[setup_gate]['setup_start'])}`` and passes {slow[setup_gate]['setup_cells']} cells.")

    lines += paragraph(
        "The next table gives the worst setup path into each enable at SS, with its startpoint, the number "
        "of cells after the startpoint and the three of largest delay.")
    rows = []
    for name in listed:
        row = slow[name]
        rows.append([f"``{name}``", f"``{plain(row['setup_start'])}``", row["setup_cells"],
                     main_cells(row["setup_main"])])
    lines += table(f"Enable setup paths at SS{tag}", ["Gate", "Startpoint", "Cells", "Main cells"], rows)

    counts = [int(fast[name]["hold_cells"]) for name in listed]
    lines += paragraph(
        f"The worst hold path into each of these enables at FF passes {min(counts)} to {max(counts)} cells "
        f"after its startpoint, as the next table gives.")
    rows = []
    for name in listed:
        row = fast[name]
        rows.append([f"``{name}``", f"``{plain(row['hold_start'])}``", row["hold_cells"], slack(row["hold_ps"])])
    lines += table(f"Enable hold paths at FF{tag}", ["Gate", "Startpoint", "Cells", "FF hold (ps)"], rows)

    # --------------------------------------------------------------------------
    # Limits
    # --------------------------------------------------------------------------

    lines += heading("5 Limitations", "=")
    lines += paragraph(
        "Zero-delay activity leaves glitches out, so the switching power of deep logic (the lane "
        "multipliers above all) is understated by an unknown amount, most of all at full load. The absolute "
        "figures are therefore low, and the ratios, if anything, high. Each bench run "
        "is cut when its window closes, so the bench's end-of-run checks do not run in the power check. The "
        "power analysis extracts its own parasitics from the final database, while the enable checks read "
        "the final SPEF of the flow, both with the same extraction rules.")

    text = "\n".join(lines).rstrip() + "\n"
    os.makedirs(os.path.dirname(args.output) or ".", exist_ok=True)
    with open(args.output, "w") as output:
        output.write(text)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", default="build/power")
    parser.add_argument("--targets", default="build/ted/targets.rpt")
    parser.add_argument("--gating", default="build/power/gating")
    parser.add_argument("--database", default="build/ted/final.odb")
    parser.add_argument("--spef", default="build/ted/final.spef")
    parser.add_argument("--run", default="", help="run number that the build belongs to")
    parser.add_argument("--output", default="build/ted/power_report.rst")
    parser.add_argument("--before", default="",
                        help="build folder of an earlier run (holding power/ and ted/) to compare with")
    parser.add_argument("--before-run", default="", help="run number that the earlier build belongs to")
    parser.add_argument("--before-layout", default="ted",
                        help="layout folder of the earlier build: ted, or freeze for release 1.2's ECO layout, "
                             "whose power check lies in freeze/power")
    args = parser.parse_args()

    try:
        for path in (args.database, args.spef):
            if not os.path.isfile(path):
                raise Failure(f"{path} missing")
        loads, verdicts, parasitics = read_power_check(args.power, args.database)
        targets = read_targets(args.targets, args.database)
        gating = read_gating(args.gating, args.database, args.spef)
        window = read_window_rules(os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_window.sv"))
        before = None
        if args.before:
            if not args.before_run:
                raise Failure("--before needs --before-run")
            # The earlier build's stamps name its files relative to its own
            # project folder, as build/ted/final.odb.
            layout = args.before_layout
            before_database = os.path.join(args.before, layout, "final.odb")
            if not os.path.isfile(before_database):
                raise Failure(f"{before_database} missing")
            before_power = os.path.join(args.before, "power" if layout == "ted" else os.path.join(layout, "power"))
            before_loads, before_verdicts, _ = read_power_check(before_power, before_database,
                                                                f"build/{layout}/final.odb")
            before_targets = read_targets(os.path.join(args.before, layout, "targets.rpt"), before_database,
                                          f"build/{layout}/final.odb")
            before = dict(loads=before_loads, verdicts=before_verdicts, targets=before_targets)
        write_report(args, window, loads, verdicts, parasitics, targets, gating, before)
    except Failure as failure:
        if os.path.exists(args.output):
            os.remove(args.output)
        print(f"power-report: FAIL {failure}")
        return 1
    print(f"power-report: {args.output} written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
