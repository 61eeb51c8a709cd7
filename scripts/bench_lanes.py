#!/usr/bin/env python3
# The bench at a given legal LANES
#
# Sign-off's bench may not override a parameter, so it runs leda_sic at the
# default LANES only. This check copies the RTL with the default of leda_sic's
# LANES set to a given legal value (3 unless given) and runs every entry of the
# bench on the copy, judged as sign-off judges a run: the LLR stream, the
# registers, the flags and the handshakes are checked by the bench at the
# ports of leda_sic. With --mutate the copy also holds a fault that only the
# two-word buffer of grid_store has (LANES = 3), and the check passes only if
# the bench fails.

import argparse
import re
import sys
import time

from gate_idle import bench_failures, build, read_design, run_bench
from xcheck import ROOT, CheckError

TOP_FILE = "rtl/leda_sic.sv"
LANES_LINE = re.compile(r"^(\s*parameter\s+int\s+LANES\s*=\s*)(\d+)\b", re.M)
LEGAL_LANES = [2, 3]

# The fault of --mutate: the two-word buffer's count and offset clear in every
# cycle without reset or read clear, and load only in them
FAULT_FILE = "rtl/grid_store.sv"
FAULT_BRANCH = "end else begin : two_words"
FAULT_OLD = "if (rst || read_clear) begin"
FAULT_NEW = "if (!(rst || read_clear)) begin"


def lanes_copy(rtl, folder, lanes, mutate):
    """Copy the RTL with leda_sic's LANES default set to lanes, and the fault if mutate; return the copies."""
    copies = []
    set_lanes = 0
    faults = 0
    for name in rtl:
        text = (ROOT / name).read_text()
        if name == TOP_FILE:
            found = LANES_LINE.findall(text)
            if len(found) != 1:
                raise CheckError(f"{len(found)} LANES parameter lines in {TOP_FILE}, expected one")
            print(f"{TOP_FILE}: LANES default {found[0][1]}, set to {lanes} in the copy")
            text = LANES_LINE.sub(lambda match: f"{match.group(1)}{lanes}", text)
            set_lanes += 1
        if mutate and name == FAULT_FILE:
            branch = text.find(FAULT_BRANCH)
            if branch < 0 or text.count(FAULT_OLD, branch) != 1:
                raise CheckError(f"'{FAULT_OLD}' is not found once after '{FAULT_BRANCH}' in {FAULT_FILE}")
            at = text.find(FAULT_OLD, branch)
            text = text[:at] + FAULT_NEW + text[at + len(FAULT_OLD):]
            line = text.count("\n", 0, at) + 1
            print(f"{FAULT_FILE}, line {line}: '{FAULT_OLD}' made '{FAULT_NEW}' in the copy")
            faults += 1
        copy = folder / "rtl" / name
        copy.parent.mkdir(parents=True, exist_ok=True)
        copy.write_text(text)
        copies.append(copy)
    if set_lanes != 1:
        raise CheckError(f"{TOP_FILE} is not among the RTL files of design.json")
    if mutate and faults != 1:
        raise CheckError(f"{FAULT_FILE} is not among the RTL files of design.json")
    return copies


def main():
    parser = argparse.ArgumentParser(description="The bench's runs on leda_sic at another legal LANES")
    parser.add_argument("--lanes", type=int, default=3, help="LANES of the copy (default 3)")
    parser.add_argument("--mutate", action="store_true",
                        help="add the two-word buffer's fault to the copy, run without the RTL's assertions as "
                             "sign-off runs its mutants, and expect the bench to fail")
    parser.add_argument("--build", help="build folder (build/checks/bench_lanes3, with --mutate bench_lanes3_fails)")
    parser.add_argument("--jobs", type=int, default=4, help="compile jobs and runs at a time")
    parser.add_argument("--timeout", type=int, default=120, help="time-out of one run, s")
    parser.add_argument("--build-timeout", type=int, default=1800, help="time-out of the build, s")
    args = parser.parse_args()

    label = f"bench_lanes{args.lanes}" + ("_fails" if args.mutate else "")
    folder = ROOT / (args.build or f"build/checks/{label}")
    folder.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()
    try:
        if args.lanes not in LEGAL_LANES:
            raise CheckError(f"LANES {args.lanes} is not legal, the legal values are {LEGAL_LANES}")
        if args.mutate and args.lanes != 3:
            raise CheckError("the fault of --mutate is in the two-word buffer, which only LANES = 3 has")
        settings = read_design()
        rtl = lanes_copy(settings["rtl"], folder, args.lanes, args.mutate)
        binary = build(settings, rtl, folder, args.jobs, args.build_timeout, watch=False)
        extra = ["+verilator+noassert"] if args.mutate else []
        results = run_bench(settings, binary, extra, folder, args.jobs, args.timeout)
    except CheckError as error:
        print(f"FAIL {label}: {error}")
        return 1

    # Judge each run: a run fails on an exit, a time-out or the bench's verdict
    failed = []
    for name, output, error, seconds in results:
        failures = [error] if error else bench_failures(output)
        if failures:
            print(f"  {name}: {failures[0]}, {seconds:.1f} s")
            failed.append(f"{name}: {failures[0]}")
        else:
            print(f"  {name}: BENCH PASS, {seconds:.1f} s")
    runs = len(results)
    elapsed = time.monotonic() - start

    if args.mutate:
        if not failed:
            print(f"FAIL {label}: all {runs} runs passed at LANES = {args.lanes} with the two-word buffer's fault")
            return 1
        print(f"PASS {label}: {len(failed)} of {runs} runs failed at LANES = {args.lanes} with the two-word "
              f"buffer's fault, as they should ({elapsed:.0f} s)")
        return 0
    if failed:
        print(f"FAIL {label}: {len(failed)} of {runs} runs failed at LANES = {args.lanes}, the first: {failed[0]}")
        return 1
    print(f"PASS {label}: all {runs} runs passed at LANES = {args.lanes} ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
