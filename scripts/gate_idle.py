#!/usr/bin/env python3
# Clock gate idle check

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from xcheck import ROOT, CheckError, run, write_macro_models

GATES = 65
WATCHER = ROOT / "tests" / "gate_idle_watch.sv"
GATE_FILE = "rtl/clock_gate.sv"
OPEN_LINE = "assign open = enable | reset;"
HELD_OPEN = "assign open = enable | 1'b1;"

WATCHED = re.compile(r"^(\d+) clock gates watched, (\d+) idle windows$", re.M)
IDLE_FAILURE = re.compile(r"^BENCH FAIL at .*: \d+ gated clock edges in \d+ idle cycles.*$", re.M)
SIMULATOR_REPORT = re.compile(r"^- (\S+:\d+: Verilog \$finish|S i m u l a t i o n   R e p o r t|Verilator: )")

# Clock gate cell from the statetable of its Liberty
# The latch is open while CLK is low and takes ENA | SE, and GCLK is CLK and
# the latch.
ICG_MODEL = """\
// ICGx2_ASAP7_75t_L, written by scripts/gate_idle.py from the cell's Liberty function

module ICGx2_ASAP7_75t_L (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  logic latched;

  always_latch begin
    if (!CLK) latched = ENA | SE;
  end

  assign GCLK = CLK & latched;

endmodule
"""


def read_design():
    """The RTL, bench files, timescale, runs and clock period from design.json."""
    path = ROOT / "design.json"
    if not path.is_file():
        raise CheckError(f"{path} missing")
    try:
        design = json.loads(path.read_text())
        bench = design["bench"]
        settings = {
            "rtl": list(design["files"]),
            "bench": list(bench["files"]),
            "top": bench["top"],
            "timescale": bench["timescale"],
            "plusargs": list(bench["plusargs"]),
            "period": f"{float(design['clocks'][0]['period_ns']):g}",
        }
    except (ValueError, KeyError, IndexError, TypeError) as error:
        raise CheckError(f"design.json cannot be read: {error!r}")
    if not settings["rtl"] or not settings["plusargs"]:
        raise CheckError("design.json names no RTL or no bench run")
    for name in settings["rtl"] + settings["bench"]:
        if not (ROOT / name).is_file():
            raise CheckError(f"{name} missing")
    if not WATCHER.is_file():
        raise CheckError(f"{WATCHER} missing")
    return settings


def held_open_copy(rtl, folder):
    """Copy the RTL with every clock gate held open; return the copied files."""
    copies = []
    found = 0
    for name in rtl:
        text = (ROOT / name).read_text()
        if name == GATE_FILE:
            found = text.count(OPEN_LINE)
            text = text.replace(OPEN_LINE, HELD_OPEN)
        copy = folder / "rtl_held_open" / name
        copy.parent.mkdir(parents=True, exist_ok=True)
        copy.write_text(text)
        copies.append(copy)
    if found != 1:
        raise CheckError(f"'{OPEN_LINE}' found {found} times in {GATE_FILE}, expected once")
    print(f"copied the RTL to {folder / 'rtl_held_open'} with '{HELD_OPEN}' in {GATE_FILE}")
    return copies


def build(settings, rtl, folder, jobs, timeout, watch=True):
    """Build the bench with the cell and macro models, and the watchers unless watch is off; return the binary."""
    for tool in ["verilator", "make"]:
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} not found")
    models = write_macro_models(folder / "models")
    icg = folder / "models" / "ICGx2_ASAP7_75t_L.v"
    icg.write_text(ICG_MODEL)
    bench = [ROOT / name for name in settings["bench"]]
    includes = sorted({str(path.parent) for path in rtl + bench} | {str(ROOT)})

    obj = folder / "obj"
    binary = obj / "bench"
    binary.unlink(missing_ok=True)
    watchers = [WATCHER] if watch else []
    print(f"{folder.name}: building {settings['top']} with {len(rtl)} RTL files"
          + (f" and {WATCHER.relative_to(ROOT)}" if watch else ""))
    run(["verilator", "--cc", "--main", "--exe", "--timing", "--timescale", settings["timescale"],
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique", "--x-assign", "unique",
         "--output-groups", str(jobs), "--Mdir", obj, "--prefix", "Vbench", "--top-module", settings["top"],
         "-o", "bench", *[f"-I{path}" for path in includes], icg, *models, *rtl, *bench, *watchers],
        folder / "build.log", timeout)
    run(["make", "-s", "-C", obj, "-f", "Vbench.mk", f"-j{jobs}", "OPT_FAST=-O1", "OPT_GLOBAL=-O1", "OBJCACHE="],
        folder / "compile.log", timeout)
    if not binary.is_file():
        raise CheckError(f"no bench binary at {binary}")
    return binary


def simulate(command, log, timeout):
    """Run one entry of the bench; return its output, or the reason it did not finish, and its time."""
    start = time.monotonic()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout, cwd=ROOT)
    except subprocess.TimeoutExpired:
        return "", f"ran past {timeout} s", time.monotonic() - start
    Path(log).write_text(result.stdout)
    error = None
    if result.returncode != 0:
        reported = re.findall(r"^.*%Error.*$", result.stdout, re.M)
        error = f"the bench exited with {result.returncode}" + (f" after: {reported[0]}" if reported else f" (log {log})")
    return result.stdout, error, time.monotonic() - start


def run_bench(settings, binary, extra, folder, jobs, timeout):
    """Run every entry of the bench, jobs at a time; return each run's name, output, error and time."""
    print(f"{folder.name}: {len(settings['plusargs'])} runs, {jobs} at a time, time-out {timeout} s")
    names = []
    commands = []
    for plusargs in settings["plusargs"]:
        name = plusargs.replace("+", "").replace(" ", ",")
        command = [binary, "+verilator+seed+1", *extra, *plusargs.split(), f"+period_ns={settings['period']}"]
        print("running:", " ".join(str(word) for word in command), flush=True)
        names.append(name)
        commands.append((command, folder / f"run.{name}.log", timeout))
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        return [(name, *result) for name, result in zip(names, pool.map(lambda job: simulate(*job), commands))]


def bench_failures(output):
    """The failures of a run that should pass: BENCH FAIL and error lines, and a last line other than BENCH PASS."""
    failures = []
    lines = [line for line in output.splitlines() if line.strip() and not SIMULATOR_REPORT.match(line)]
    for line in lines:
        if line.startswith("BENCH FAIL") or "%Error" in line:
            failures.append(line)
    if not lines or lines[-1] != "BENCH PASS":
        failures.append(f"the last line is not BENCH PASS: {lines[-1] if lines else '(no output)'}")
    return failures


def judge(output):
    """The failures of a run that should pass, with its watched gates and idle windows."""
    failures = bench_failures(output)
    watched = WATCHED.findall(output)
    gates, windows = (int(watched[0][0]), int(watched[0][1])) if len(watched) == 1 else (None, None)
    if gates is None:
        failures.append(f"{len(watched)} lines of watched clock gates, expected one")
    elif gates != GATES:
        failures.append(f"{gates} clock gates watched, the design has {GATES}")
    elif windows < 1:
        failures.append("no idle window opened")
    return failures, gates, windows


def main():
    parser = argparse.ArgumentParser(description="Gated clock edges in the bench's idle windows, on the RTL")
    parser.add_argument("--mutate", action="store_true",
                        help="hold every clock gate open in a copy of the RTL, and expect the idle check to fail")
    parser.add_argument("--no-assert", action="store_true",
                        help="run with the RTL's assertions off, as sign-off simulates its mutants")
    parser.add_argument("--build", help="build folder (build/checks/gate_idle, with --mutate gate_idle_fails)")
    parser.add_argument("--jobs", type=int, default=4, help="compile jobs and runs at a time")
    parser.add_argument("--timeout", type=int, default=120, help="time-out of one run, s")
    parser.add_argument("--build-timeout", type=int, default=1800, help="time-out of the build, s")
    args = parser.parse_args()

    label = "gate_idle_fails" if args.mutate else "gate_idle"
    folder = ROOT / (args.build or f"build/checks/{label}")
    folder.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()
    try:
        settings = read_design()
        if args.mutate:
            rtl = held_open_copy(settings["rtl"], folder)
        else:
            rtl = [ROOT / name for name in settings["rtl"]]
        extra = ["+verilator+noassert"] if args.mutate or args.no_assert else []
        binary = build(settings, rtl, folder, args.jobs, args.build_timeout)
        results = run_bench(settings, binary, extra, folder, args.jobs, args.timeout)
    except CheckError as error:
        print(f"FAIL {label}: {error}")
        return 1

    # Judge each run
    failed = []
    caught = 0
    windows_total = 0
    for name, output, error, seconds in results:
        if error:
            print(f"  {name}: {error}, {seconds:.1f} s")
            failed.append(f"{name}: {error}")
            continue
        if args.mutate:
            idle = IDLE_FAILURE.findall(output)
            if idle:
                caught += 1
                print(f"  {name}: {len(idle)} idle windows failed, the first: {idle[0]}, {seconds:.1f} s")
            else:
                print(f"  {name}: no idle window failed, {seconds:.1f} s")
                failed.append(f"{name}: no idle window failed")
            continue
        failures, gates, windows = judge(output)
        if failures:
            print(f"  {name}: {failures[0]}, {seconds:.1f} s")
            failed.append(f"{name}: {failures[0]}")
        else:
            windows_total += windows
            print(f"  {name}: BENCH PASS, {gates} clock gates watched, {windows} idle windows, {seconds:.1f} s")
    runs = len(results)
    elapsed = time.monotonic() - start

    if args.mutate:
        if failed:
            print(f"FAIL {label}: the idle check failed in {caught} of {runs} runs with every clock gate held open, "
                  f"expected all; the first other: {failed[0]}")
            return 1
        print(f"PASS {label}: the idle check failed in all {runs} runs with every clock gate held open "
              f"({elapsed:.0f} s)")
        return 0
    if failed:
        print(f"FAIL {label}: {len(failed)} of {runs} runs failed, the first: {failed[0]}")
        return 1
    print(f"PASS {label}: {runs} runs, {GATES} clock gates watched, {windows_total} idle windows "
          f"without a gated clock edge ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
