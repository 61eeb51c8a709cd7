#!/usr/bin/env python3
# Readout rate sweep

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor

from gate_idle import ICG_MODEL
from xcheck import ROOT, CheckError, run, write_macro_models

BENCH = ROOT / "tests" / "readout_rate_tb.cpp"
LANES = [2, 3]
RES = 2048
RVS = [0, 1, 2, 3]
# QPSK near: 2 LLRs per RE, 12 LLRs per beat
BEATS = -(-2 * RES // 12)
# Full rate is within 1% of N_RE / LANES cycles from the first to the last LLR beat
MARGIN = 1.01
# Options of the bench that make a sweep the script must fail
BROKEN = ["--kmax", "6080", "--short", "40"]

HEADER = "K,R,Kpi,rv,ncb,first,last,span,beats,dec_last_to_first"
CONTROL = re.compile(r"^control=(\d+)$")
ROW = re.compile(r"^\d+(,\d+){9}$")
TRAILER = re.compile(r"^# allocations=(\d+) ALLOC_COUNT=(\d+) ERROR=0x([0-9a-f]+) cycles=(\d+) wall_s=\S+$")


def legal_sizes():
    """Code-block sizes of TS 36.212, Table 5.1.3-3."""
    return ([*range(40, 513, 8)] + [*range(528, 1025, 16)] + [*range(1056, 2049, 32)]
            + [*range(2112, 6145, 64)])


def read_design():
    """The top module and RTL files from design.json."""
    path = ROOT / "design.json"
    if not path.is_file():
        raise CheckError(f"{path} missing")
    try:
        design = json.loads(path.read_text())
        top = design["top"]
        rtl = list(design["files"])
    except (ValueError, KeyError, TypeError) as error:
        raise CheckError(f"design.json cannot be read: {error!r}")
    if not rtl:
        raise CheckError("design.json names no RTL")
    for name in rtl:
        if not (ROOT / name).is_file():
            raise CheckError(f"{name} missing")
    if not BENCH.is_file():
        raise CheckError(f"{BENCH} missing")
    return top, [ROOT / name for name in rtl]


def build(top, rtl, folder, lanes, jobs, timeout):
    """Build the bench at one LANES value with the cell and macro models; return the binary."""
    models = write_macro_models(folder / "models")
    icg = folder / "models" / "ICGx2_ASAP7_75t_L.v"
    icg.write_text(ICG_MODEL)

    obj = folder / f"lanes{lanes}"
    binary = obj / "readout_rate"
    binary.unlink(missing_ok=True)
    print(f"readout_rate: building {top} at LANES = {lanes} with {len(rtl)} RTL files", flush=True)
    run(["verilator", "--cc", "--exe", "-O2", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--top-module", top, "--prefix", "Vleda_sic", f"-GLANES={lanes}", "--Mdir", obj, "-o", "readout_rate",
         icg, *models, *rtl, BENCH],
        folder / f"build{lanes}.log", timeout)
    run(["make", "-s", "-C", obj, "-f", "Vleda_sic.mk", f"-j{jobs}",
         "OPT_FAST=-O2", "OPT_SLOW=-O1", "OPT_GLOBAL=-O1", "OBJCACHE="],
        folder / f"compile{lanes}.log", timeout)
    if not binary.is_file():
        raise CheckError(f"no bench binary at {binary}")
    return binary


def sweep(binary, options, output, timeout):
    """Run the bench once; return its output, or the reason it did not finish, and its time."""
    start = time.monotonic()
    try:
        result = subprocess.run([binary, *options], stdout=subprocess.PIPE, stderr=subprocess.PIPE,
                                text=True, timeout=timeout, cwd=ROOT)
    except subprocess.TimeoutExpired:
        return "", f"ran past {timeout} s", time.monotonic() - start
    output.write_text(result.stdout)
    error = None
    if result.returncode != 0:
        reported = result.stderr.strip().splitlines()
        error = f"the bench exited with {result.returncode}" + (f" after: {reported[-1]}" if reported else "")
    return result.stdout, error, time.monotonic() - start


def parse(text):
    """The rows of one sweep, and every fault found in its output."""
    faults = []
    rows = []
    header = 0
    control = None
    trailer = None
    for number, line in enumerate(text.splitlines(), 1):
        if CONTROL.match(line):
            control = int(CONTROL.match(line).group(1))
        elif line == HEADER:
            header += 1
        elif TRAILER.match(line):
            trailer = TRAILER.match(line)
        elif ROW.match(line):
            rows.append(dict(zip(HEADER.split(","), (int(field) for field in line.split(",")))))
        else:
            faults.append(f"line {number} cannot be parsed: {line!r}")
    if control != 1:
        faults.append(f"CONTROL reads {control}, expected 1")
    if header != 1:
        faults.append(f"{header} header lines, expected one")
    if trailer is None:
        faults.append("no closing line with the allocation count")
    else:
        allocations, count, error = int(trailer.group(1)), int(trailer.group(2)), int(trailer.group(3), 16)
        if allocations != len(rows) or count != len(rows):
            faults.append(f"{len(rows)} rows, the bench counts {allocations} allocations and ALLOC_COUNT {count}")
        if error:
            faults.append(f"ERROR reads 0x{error:x}")

    # Check each row and the set of runs
    seen = defaultdict(int)
    for row in rows:
        k = row["K"]
        rows_of_k = -(-(k + 4) // 32)
        where = f"K={k} rv={row['rv']} Ncb={row['ncb']}"
        seen[(k, row["ncb"], row["rv"])] += 1
        if row["R"] != rows_of_k or row["Kpi"] != 32 * rows_of_k:
            faults.append(f"{where}: R {row['R']} and Kpi {row['Kpi']} do not follow from K")
        if row["span"] != row["last"] - row["first"]:
            faults.append(f"{where}: span {row['span']} is not last - first")
        if row["beats"] != BEATS:
            faults.append(f"{where}: {row['beats']} LLR beats, expected {BEATS}")
    expected = {(k, ncb, rv) for k in legal_sizes() for ncb in (32 * -(-(k + 4) // 32) * m for m in (1, 3))
                for rv in RVS}
    missing = sorted({k for k, _, _ in expected - set(seen)})
    if missing:
        faults.append(f"code-block sizes missing or incomplete: {ranges(missing)}")
    extra = sorted(set(seen) - expected)
    if extra:
        faults.append(f"{len(extra)} runs outside the sweep, the first K={extra[0][0]} Ncb={extra[0][1]} rv={extra[0][2]}")
    repeated = sorted(key for key, times in seen.items() if times > 1)
    if repeated:
        faults.append(f"{len(repeated)} runs repeated, the first K={repeated[0][0]}")
    return rows, faults


def ranges(sizes):
    """Runs of consecutive legal sizes, as text."""
    index = {k: i for i, k in enumerate(legal_sizes())}
    runs = []
    for k in sizes:
        if runs and k in index and runs[-1][1] in index and index[k] == index[runs[-1][1]] + 1:
            runs[-1][1] = k
        else:
            runs.append([k, k])
    return ", ".join(f"{first}-{last}" if first != last else f"{first}" for first, last in runs) or "none"


def report(lanes, rows):
    """Print the full-rate and below-full-rate ranges and the slowest run of one sweep."""
    full = RES / lanes
    limit = MARGIN * full
    by_size = defaultdict(list)
    for row in rows:
        by_size[row["K"]].append(row)
    fast = []
    slow = []
    print(f"LANES = {lanes}: full rate {full:.1f} cycles, 1% line {limit:.1f} cycles")
    for k in sorted(by_size):
        runs = by_size[k]
        kpi = runs[0]["Kpi"]
        spans = {label: [row["span"] for row in runs if row["ncb"] == factor * kpi]
                 for label, factor in (("Kpi", 1), ("3 Kpi", 3))}
        if max(row["span"] for row in runs) <= limit:
            fast.append(k)
            continue
        slow.append(k)
        print(f"  K = {k:4d}  Ncb = Kpi {min(spans['Kpi'])} to {max(spans['Kpi'])}, "
              f"Ncb = 3 Kpi {min(spans['3 Kpi'])} to {max(spans['3 Kpi'])} cycles")
    worst = max(rows, key=lambda row: (row["span"], -row["K"]))
    print(f"  full rate K: {ranges(fast)}")
    print(f"  below full rate K: {ranges(slow)}")
    print(f"  slowest: {RES / worst['span']:.3f} REs per cycle ({worst['span']} cycles) at K = {worst['K']}, "
          f"rv = {worst['rv']}, Ncb = {worst['ncb']}")
    print(f"  fastest span {min(row['span'] for row in rows)} cycles", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Cancel-phase rate at every legal K, at LANES = 2 and 3")
    parser.add_argument("--build", default="build/readout_rate", help="build folder")
    parser.add_argument("--fails", action="store_true",
                        help="run the bench without K = 6,144 and with 2,040 REs at K = 40, to see the script fail")
    parser.add_argument("--jobs", type=int, default=2, help="compile jobs and sweeps at a time")
    parser.add_argument("--timeout", type=int, default=300, help="time-out of one sweep, s")
    parser.add_argument("--build-timeout", type=int, default=1800, help="time-out of each build step, s")
    args = parser.parse_args()

    folder = ROOT / args.build
    folder.mkdir(parents=True, exist_ok=True)
    options = BROKEN if args.fails else []
    start = time.monotonic()
    try:
        for tool in ["verilator", "make"]:
            if shutil.which(tool) is None:
                raise CheckError(f"{tool} not found")
        top, rtl = read_design()
        binaries = [build(top, rtl, folder, lanes, args.jobs, args.build_timeout) for lanes in LANES]
        jobs = []
        for lanes, binary in zip(LANES, binaries):
            print("running:", binary, *options, flush=True)
            jobs.append((binary, options, folder / f"sweep{lanes}.csv", args.timeout))
        with ThreadPoolExecutor(max_workers=max(1, min(args.jobs, len(jobs)))) as pool:
            results = list(pool.map(lambda job: sweep(*job), jobs))
    except CheckError as error:
        print(f"FAIL readout_rate: {error}")
        return 1

    # Judge and report each sweep
    failed = []
    for lanes, (output, error, seconds) in zip(LANES, results):
        if error:
            print(f"  LANES = {lanes}: {error}, {seconds:.1f} s")
            failed.append(f"LANES = {lanes}: {error}")
            continue
        rows, faults = parse(output)
        print(f"  LANES = {lanes}: {len(rows)} runs in {seconds:.1f} s, output {folder / f'sweep{lanes}.csv'}")
        for fault in faults:
            print(f"  LANES = {lanes}: {fault}")
        if faults:
            failed.append(f"LANES = {lanes}: {faults[0]}")
            continue
        report(lanes, rows)
    elapsed = time.monotonic() - start

    if failed:
        print(f"FAIL readout_rate: {len(failed)} of {len(LANES)} sweeps failed, the first: {failed[0]}")
        return 1
    print(f"PASS readout_rate: {len(legal_sizes())} code-block sizes, rv 0 to 3, Ncb = Kpi and 3 Kpi "
          f"at LANES = {' and '.join(str(lanes) for lanes in LANES)} ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
