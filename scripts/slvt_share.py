#!/usr/bin/env python3
# SLVT share of the standard cells

import argparse
import collections
import fnmatch
import re
import subprocess
import sys
from pathlib import Path

PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r"\w+_ASAP7_75t_(R|L|SL|SRAM)$")
MACRO = re.compile(r"fakeram")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


class CheckError(Exception):
    pass


def masters_of_netlist(path):
    """Master name of every instance in a flat netlist."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", "", path.read_text(), flags=re.S)
    masters = []
    for statement in text.split(";"):
        statement = re.sub(r"^\s*endmodule\b", "", statement).strip()
        if not statement or re.match(r"(module|input|output|inout|wire|reg|assign)\b", statement):
            continue
        match = re.match(r"(\w+)\s+(\\\S+|\S+)\s*\(", statement)
        if not match:
            raise CheckError(f"unparsed netlist statement: {statement[:120]}")
        masters.append(match.group(1))
    return masters


def masters_of_database(path, folder):
    """Master name of every instance in an OpenROAD database."""
    folder.mkdir(parents=True, exist_ok=True)
    script = folder / "masters.tcl"
    script.write_text(
        f"read_db {path.resolve()}\n"
        "foreach inst [[ord::get_db_block] getInsts] {\n"
        "  puts \"MASTER [[$inst getMaster] getName]\"\n"
        "}\n")
    print(f"running: openroad on {path}", flush=True)
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=900)
    (folder / "masters.log").write_text(result.stdout)
    if result.returncode != 0:
        raise CheckError(f"openroad exited with {result.returncode} (log {folder / 'masters.log'})")
    return [line.split()[1] for line in result.stdout.splitlines() if line.startswith("MASTER ")]


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells of a netlist or database")
    parser.add_argument("design", help="netlist (.v) or database (.odb)")
    parser.add_argument("--limit", type=float, default=35.0, help="share that fails, in percent")
    parser.add_argument("--target", type=float, default=30.0, help="share that warns, in percent")
    parser.add_argument("--dont-use", default="",
                        help="cell patterns that no instance may use (the flow's DONT_USE_CELLS)")
    parser.add_argument("--allow", default="",
                        help="patterns among them that instances may use (cells the RTL instantiates)")
    parser.add_argument("--build", default="build/checks/slvt")
    args = parser.parse_args()

    try:
        design = Path(args.design)
        if not design.is_file() or design.stat().st_size == 0:
            raise CheckError(f"{design} missing or empty")
        if design.suffix == ".odb":
            masters = masters_of_database(design, Path(args.build))
        else:
            masters = masters_of_netlist(design)

        # Count standard cells by Vt, and the instances of the don't-use list.
        # The list bars what synthesis and repair may choose. Fill, tap and
        # decap cells are placed from the flow's own lists of them, and the
        # list's *xp* pattern also matches the fillers FILLERxp5, so those are
        # counted apart and not judged.
        def barred_master(master):
            return (any(fnmatch.fnmatchcase(master, pattern) for pattern in args.dont_use.split())
                    and not any(fnmatch.fnmatchcase(master, pattern) for pattern in args.allow.split()))
        counts = collections.Counter()
        barred = collections.Counter()
        physical = macros = barred_physical = 0
        for master in masters:
            match = CELL.match(master)
            if MACRO.match(master):
                macros += 1
            elif PHYSICAL.match(master):
                physical += 1
                barred_physical += barred_master(master)
            elif match:
                counts[VT_NAMES[match.group(1)]] += 1
                if barred_master(master):
                    barred[master] += 1
            else:
                raise CheckError(f"cell {master} is neither a standard cell nor a macro")
        total = sum(counts.values())
        if total == 0:
            raise CheckError(f"no standard cells in {design}")
    except CheckError as error:
        print(f"FAIL slvt_share: {error}")
        return 1

    print(f"slvt_share: {design}")
    print(f"  {'Vt':<6}{'cells':>9}{'share':>9}")
    for vt in ["LVT", "SLVT", "RVT", "SRAM"]:
        print(f"  {vt:<6}{counts[vt]:>9}{100.0 * counts[vt] / total:>8.1f}%")
    print(f"  {'total':<6}{total:>9}   (not counted: {physical} fill, tap and decap, {macros} macros)")

    if args.dont_use:
        print(f"  don't-use cells ({args.dont_use}; allowed: {args.allow or 'none'}): "
              f"{sum(barred.values())} instances; not judged: {barred_physical} fill, tap and decap "
              f"instances that match it")
    share = 100.0 * counts["SLVT"] / total
    failed = False
    if barred:
        print(f"FAIL slvt_share: instances of don't-use cells: "
              f"{', '.join(f'{count} {master}' for master, count in sorted(barred.items()))}")
        failed = True
    if share > args.limit:
        print(f"FAIL slvt_share: SLVT {share:.1f}% of {total} cells, above the {args.limit:g}% limit")
        failed = True
    if failed:
        return 1
    if share > args.target:
        print(f"WARNING slvt_share: SLVT {share:.1f}% is above the {args.target:g}% target that leaves room for the ECO")
    print(f"PASS slvt_share: SLVT {share:.1f}% of {total} cells (limit {args.limit:g}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
