#!/usr/bin/env python3
"""Compare two slack dumps of flow/slack_dump.tcl, endpoint by endpoint.

Usage: slack_delta.py BEFORE AFTER

Prints, for each corner and check, how the slack of the endpoints present in
both dumps moved from BEFORE to AFTER (after minus before, ps), with the
spread, and the slews of the nets of 16 loads or more. A line that does not
parse, or a dump without endpoints, stops it with an error.
"""
import statistics
import sys


def read(path):
    ends, slews = {}, {}
    with open(path) as f:
        for number, line in enumerate(f, 1):
            fields = line.split()
            if fields and fields[0] == "end" and len(fields) == 5:
                ends[(fields[1], fields[2], fields[3])] = float(fields[4])
            elif fields and fields[0] == "slew" and len(fields) == 5:
                slews[fields[1]] = (fields[2], int(fields[3]), float(fields[4]))
            else:
                sys.exit(f"{path}:{number}: cannot parse: {line.rstrip()}")
    if not ends:
        sys.exit(f"{path}: no endpoint lines")
    return ends, slews


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    before, before_slews = read(sys.argv[1])
    after, after_slews = read(sys.argv[2])
    print(f"{'corner':6} {'check':5} {'ends':>6} {'mean':>7} {'p01':>7} {'p05':>7} "
          f"{'worst':>7} {'min before':>10} {'min after':>9} {'under 0':>7}")
    for corner in ("slow", "fast"):
        for kind in ("min", "max"):
            keys = [k for k in before if k[1] == corner and k[2] == kind and k in after]
            if not keys:
                print(f"{corner:6} {kind:5}      0  (no endpoint within the dumps' 150 ps in both)")
                continue
            deltas = sorted(after[k] - before[k] for k in keys)
            n = len(deltas)
            print(f"{corner:6} {kind:5} {n:6d} {statistics.mean(deltas):7.2f} "
                  f"{deltas[n // 100]:7.2f} {deltas[n // 20]:7.2f} {deltas[0]:7.2f} "
                  f"{min(before[k] for k in keys):10.2f} {min(after[k] for k in keys):9.2f} "
                  f"{sum(1 for k in keys if after[k] < 0):7d}")
    common = [n for n in before_slews if n in after_slews]
    ratios = sorted(after_slews[n][2] / before_slews[n][2] for n in common if before_slews[n][2] > 0)
    if ratios:
        print(f"slew of {len(ratios)} nets of 16 loads or more, after over before: "
              f"median {ratios[len(ratios) // 2]:.3f}, 95th {ratios[int(len(ratios) * 0.95)]:.3f}, "
              f"worst {ratios[-1]:.3f}")
    worst = sorted(common, key=lambda n: -after_slews[n][2])[:8]
    for n in worst:
        d, fo, s = after_slews[n]
        print(f"  {n} driver {d} loads {fo}: {before_slews[n][2]:.1f} -> {s:.1f} ps")


if __name__ == "__main__":
    main()
