#!/usr/bin/env python3
# Clock gate open fractions on the workload

import argparse
import difflib
import json
import re
import sys
import time
from pathlib import Path

from gate_idle import GATES, build, read_design, simulate
from xcheck import KIT, ROOT, CheckError, run, write_macro_models

WORKLOAD = "+test=workload"
SEED = "+verilator+seed+1"
COUNT = re.compile(r"^gate_open (\S+) (\d+) (\d+)$", re.M)
SCOPE = re.compile(r"^leda_sic_tb\.dut\.(.+)\.idle_watch$")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
CLONE = re.compile(r"^(.+\.icg)_clone\d+$")
ICG_LIBERTY = KIT / "lib" / "NLDM" / "asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib"
ELABORATION = "proc; flatten; memory; opt -full; wreduce; opt_dff -sat; opt_clean"


def registers(settings, folder, timeout):
    """Register bits behind each clock gate, and on clk itself, in the RTL as Yosys elaborates it."""
    if not ICG_LIBERTY.is_file():
        raise CheckError(f"{ICG_LIBERTY} missing")
    macros = write_macro_models(folder / "models")
    design = folder / "elaborated.json"
    design.unlink(missing_ok=True)
    files = " ".join(str(ROOT / name) for name in settings["rtl"])
    run(["yosys", "-q", "-p",
         f"read_liberty -lib {ICG_LIBERTY}; read_verilog -lib {' '.join(str(path) for path in macros)}; "
         f"read_slang --top leda_sic {files}; {ELABORATION}; write_json {design}"],
        folder / "elaborate.log", timeout)
    try:
        cells = json.loads(design.read_text())["modules"]["leda_sic"]["cells"]
    except (OSError, ValueError, KeyError) as error:
        raise CheckError(f"no elaborated design in {design} ({error!r})")

    gates = {}
    for name, cell in cells.items():
        if cell["type"].startswith("ICG"):
            gates[cell["connections"]["GCLK"][0]] = name.lstrip("\\")
    bits = {name: 0 for name in gates.values()}
    ungated = 0
    for name, cell in cells.items():
        if re.match(r"^\$(a|s|al)?dff", cell["type"]):
            width = int(cell["parameters"]["WIDTH"], 2)
            clock = cell["connections"]["CLK"][0]
            if clock in gates:
                bits[gates[clock]] += width
            else:
                ungated += width
    if len(bits) != GATES:
        raise CheckError(f"{len(bits)} clock gates in the elaborated RTL, the design has {GATES}")
    empty = [name for name, count in bits.items() if count == 0]
    if empty:
        raise CheckError(f"{len(empty)} clock gates with no register behind them, the first {empty[0]}")
    print(f"gate_open: {sum(bits.values())} register bits behind {len(bits)} gates, {ungated} on other clocks")
    return bits, ungated


def open_counts(settings, folder, jobs, timeout, build_timeout):
    """Clock and gated clock edges at each gate in the workload run: {gate: (clock, gated)}."""
    runs = [plusargs for plusargs in settings["plusargs"] if WORKLOAD in plusargs.split()]
    if len(runs) != 1:
        raise CheckError(f"{len(runs)} bench runs of {WORKLOAD} in design.json, expected one")
    binary = build(settings, [ROOT / name for name in settings["rtl"]], folder, jobs, build_timeout)
    command = [binary, SEED, *runs[0].split(), f"+period_ns={settings['period']}", "+gate_open"]
    print("running:", " ".join(str(word) for word in command), flush=True)
    output, error, seconds = simulate(command, folder / "run.workload.log", timeout)
    if error:
        raise CheckError(f"workload run: {error}")
    lines = output.splitlines()
    failures = [line for line in lines if line.startswith("BENCH FAIL") or "%Error" in line]
    if failures or "BENCH PASS" not in lines:
        raise CheckError(f"the workload run did not pass: {failures[0] if failures else 'no BENCH PASS line'}")

    counts = {}
    for scope, clock, gated in COUNT.findall(output):
        match = SCOPE.match(scope)
        if not match:
            raise CheckError(f"unexpected watcher scope {scope}")
        gate = match.group(1)
        if gate in counts:
            raise CheckError(f"gate {gate} counted twice")
        counts[gate] = (int(clock), int(gated))
    if len(counts) != GATES:
        raise CheckError(f"{len(counts)} gates counted in the workload run, the design has {GATES}")
    clocks = {clock for clock, _ in counts.values()}
    if len(clocks) != 1 or min(clocks) == 0:
        raise CheckError(f"the gates saw different or no clk edges: {sorted(clocks)[:4]}")
    over = [gate for gate, (clock, gated) in counts.items() if gated > clock]
    if over:
        raise CheckError(f"gate {over[0]} passed more edges than its clock input saw")
    print(f"gate_open: workload run passed in {seconds:.0f} s, {clocks.pop()} clk edges at every gate")
    return counts


def table(counts, bits, ungated):
    """The text of flow/gate_open.txt."""
    if set(counts) != set(bits):
        only = sorted(set(counts) ^ set(bits))
        raise CheckError(f"gates of the run and of the elaborated RTL differ, e.g. {only[0]}")
    clock = next(iter(counts.values()))[0]
    lines = [
        "# Clock gate open fractions on the workload, written by scripts/gate_open.py; do not edit",
        "# Command: python3 scripts/gate_open.py --write flow/gate_open.txt (make gate-open)",
        f"# open: gated clock edges over clk edges at the gate, in the RTL bench's run {WORKLOAD} {SEED}",
        f"#   with a watcher on every gate (tests/gate_idle_watch.sv), {clock} clk edges",
        f"# registers: register bits behind the gate in the RTL as Yosys elaborates it ({ELABORATION});",
        f"#   {ungated} more are on clk itself and on cfg_clk",
        f"# {'gate':62s} {'open':>8s} {'registers':>9s}",
    ]
    for gate in sorted(counts):
        fraction = counts[gate][1] / counts[gate][0]
        lines.append(f"{gate:64s} {fraction:8.6f} {bits[gate]:9d}")
    return "\n".join(lines) + "\n"


def read_table(path):
    """Gates of a written table: {gate: (open, registers)}."""
    rows = {}
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"{path}: {error}")
    for number, line in enumerate(text.splitlines(), 1):
        if line.startswith("#"):
            continue
        match = re.match(r"^(\S+) +([01]\.\d{6}) +(\d+)$", line)
        if not match:
            raise CheckError(f"{path}:{number}: unparsed line: {line}")
        rows[match.group(1)] = (float(match.group(2)), int(match.group(3)))
    if len(rows) != GATES:
        raise CheckError(f"{path}: {len(rows)} gates, the design has {GATES}")
    return rows


def read_activity(path):
    """Toggle rates of the clk port and of every gate's and clone's GCLK pin."""
    rates = {}
    try:
        with open(path) as activity:
            for line in activity:
                if "GCLK" not in line and not line.startswith('set "::so::activity(clk)"'):
                    continue
                match = ACTIVITY.match(line.strip())
                if not match:
                    raise CheckError(f"{path}: unparsed line: {line.strip()[:120]}")
                rates[match.group(1).replace("\\", "")] = float(match.group(2))
    except OSError as error:
        raise CheckError(f"{path}: {error}")
    if "clk" not in rates:
        raise CheckError(f"{path}: no activity of clk")
    return rates


def compare(rows, path, tolerance):
    """Open fractions of the table against the activity file; return the failures."""
    rates = read_activity(path)
    clock = rates.pop("clk")
    gates = {}
    own = {}
    for pin, rate in rates.items():
        instance = pin[:-len(".GCLK")]
        match = CLONE.match(instance)
        gates.setdefault(match.group(1) if match else instance, []).append(rate / clock)
        if not match:
            own[instance] = rate / clock
    missing = sorted(set(rows) - set(own))
    if missing:
        raise CheckError(f"{path}: no GCLK activity of gate {missing[0]} ({len(missing)} gates)")
    extra = sorted(set(gates) - set(rows))
    if extra:
        raise CheckError(f"{path}: GCLK activity of {extra[0]}, which is no gate of the table")

    largest = (0.0, None)
    spread = 0.0
    print(f"{'gate':64s} {'table':>8s} {'activity':>8s} {'diff':>9s} {'pins':>5s}")
    for gate in sorted(rows):
        fractions = gates[gate]
        spread = max(spread, max(fractions) - min(fractions))
        activity = own[gate]
        difference = activity - rows[gate][0]
        if abs(difference) >= abs(largest[0]):
            largest = (difference, gate)
        print(f"{gate:64s} {rows[gate][0]:8.6f} {activity:8.6f} {difference:+9.6f} {len(fractions):5d}")
    print(f"gate_open: {path}: clk {clock:.6g} toggles/s; {len(rates)} GCLK pins; "
          f"gates and their clones differ by at most {spread:.6f}")
    print(f"gate_open: largest difference {largest[0]:+.2e} at {largest[1]}")
    failures = []
    if abs(largest[0]) > tolerance:
        failures.append(f"{path}: {largest[1]} differs from the table by {largest[0]:+.6f}, over {tolerance}")
    if spread > tolerance:
        failures.append(f"{path}: a gate and its clones differ by {spread:.6f}, over {tolerance}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Open fraction of every clock gate on the bench's workload run")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--write", metavar="TABLE", help="write the table (flow/gate_open.txt)")
    action.add_argument("--check", metavar="TABLE", help="regenerate the table and fail if it differs from TABLE")
    action.add_argument("--activity", nargs="+", metavar="TCL",
                        help="compare --table with sign-off's activity files (activity/activity.tcl)")
    parser.add_argument("--table", default="flow/gate_open.txt", help="table that --activity reads")
    # The activity file gives six digits of each toggle rate, so a fraction
    # read from it is good to about 1e-5 of its value
    parser.add_argument("--tolerance", type=float, default=1e-5,
                        help="largest difference from the activity's open fraction")
    parser.add_argument("--build", default="build/checks/gate_open", help="build folder")
    parser.add_argument("--jobs", type=int, default=4, help="compile jobs")
    parser.add_argument("--timeout", type=int, default=300, help="time-out of the run, s")
    parser.add_argument("--build-timeout", type=int, default=1800, help="time-out of the build, s")
    args = parser.parse_args()

    start = time.monotonic()
    try:
        if args.activity:
            rows = read_table(args.table)
            failures = []
            for path in args.activity:
                failures += compare(rows, path, args.tolerance)
            for failure in failures:
                print(f"FAIL gate_open: {failure}")
            if failures:
                return 1
            print(f"PASS gate_open: {args.table} agrees with {', '.join(args.activity)} within {args.tolerance}")
            return 0
        folder = ROOT / args.build
        folder.mkdir(parents=True, exist_ok=True)
        settings = read_design()
        bits, ungated = registers(settings, folder, args.build_timeout)
        counts = open_counts(settings, folder, args.jobs, args.timeout, args.build_timeout)
        text = table(counts, bits, ungated)
    except CheckError as error:
        print(f"FAIL gate_open: {error}")
        return 1

    if args.write:
        Path(args.write).write_text(text)
        print(f"PASS gate_open: wrote {args.write}, {GATES} gates ({time.monotonic() - start:.0f} s)")
        return 0
    try:
        old = Path(args.check).read_text()
    except OSError as error:
        print(f"FAIL gate_open: {args.check}: {error}")
        return 1
    (folder / "gate_open.txt").write_text(text)
    if old != text:
        for line in list(difflib.unified_diff(old.splitlines(), text.splitlines(), args.check, "regenerated",
                                              lineterm=""))[:40]:
            print(line)
        print(f"FAIL gate_open: the regenerated table differs from {args.check}")
        return 1
    print(f"PASS gate_open: the regenerated table equals {args.check} ({time.monotonic() - start:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
