#!/usr/bin/env python3
"""Clock-gate stage at the fast corner, the flow's timing against sign-off's."""

import argparse
import math
import sys

GATE_FIELDS = [
    "gate", "cell", "library", "file", "driver",
    "at_driver", "at_clock", "at_gated",
    "clock_pins", "clock_wire", "gated_pins", "gated_wire", "loads",
    "slew", "ceff", "pi", "rows", "columns", "table", "delay",
]
NUMBERS = {"at_driver", "at_clock", "at_gated", "clock_pins", "clock_wire",
           "gated_pins", "gated_wire", "slew", "ceff", "table", "delay"}


class TraceError(Exception):
    pass


def read_side(path, expected):
    """Read one side's table from flow/ff_gate_trace.tcl."""
    side = {"gates": {}, "ports": {}, "unclocked": [], "liberty": [], "nets": None}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise TraceError(f"{path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        kind = fields[0]
        try:
            if kind == "side":
                side["name"] = fields[1]
                side["setting"] = fields[2:]
            elif kind == "worst_hold":
                side["worst_hold"] = float(fields[1])
            elif kind == "reference":
                side["reference"] = fields[2]
            elif kind == "slow_setup":
                side["slow_setup"] = float(fields[1])
            elif kind == "liberty":
                side["liberty"].append(fields[1])
            elif kind == "gate":
                if len(fields) != len(GATE_FIELDS) + 1:
                    raise ValueError(f"{len(fields) - 1} fields, not {len(GATE_FIELDS)}")
                row = dict(zip(GATE_FIELDS, fields[1:]))
                for key in NUMBERS:
                    row[key] = float(row[key])
                row["loads"] = int(row["loads"])
                row["pi"] = [] if row["pi"] == "none" else [float(value) for value in row["pi"].split()]
                row["rows"] = [float(value) for value in row["rows"].split()]
                row["columns"] = [float(value) for value in row["columns"].split()]
                if len(row["pi"]) not in (0, 4) or len(row["rows"]) != 2 or len(row["columns"]) != 2:
                    raise ValueError("pi model or table indices incomplete")
                row["wire"] = row["at_clock"] - row["at_driver"]
                row["arc"] = row["at_gated"] - row["at_clock"]
                row["stage"] = row["at_gated"] - row["at_driver"]
                side["gates"][row["gate"]] = row
            elif kind == "unclocked":
                side["unclocked"].append(fields[1])
            elif kind == "port":
                side["ports"][fields[1]] = (fields[2], float(fields[3]))
            elif kind == "nets":
                side["nets"] = [int(value) for value in fields[1:4]]
            else:
                raise ValueError(f"unknown line kind '{kind}'")
        except (ValueError, IndexError) as error:
            raise TraceError(f"{path}:{number}: unparsed line ({error}): {line[:120]}")
    if side.get("name") != expected:
        raise TraceError(f"{path}: side '{side.get('name')}', expected '{expected}'")
    if "worst_hold" not in side:
        raise TraceError(f"{path}: no worst hold slack")
    if not side["liberty"]:
        raise TraceError(f"{path}: no Liberty file listed")
    if not side["gates"]:
        raise TraceError(f"{path}: no clock gate timed")
    if not side["ports"]:
        raise TraceError(f"{path}: no gated input-port end")
    return side


def terms_table(gate, sides):
    """Side-by-side terms of one gate's stage."""
    rows = [("Term", *[name for name, _ in sides])]

    def add(label, function):
        rows.append((label, *[function(side["gates"][gate]) for _, side in sides]))

    add("Cell", lambda g: g["cell"])
    add("Liberty library", lambda g: g["library"])
    add("Liberty file", lambda g: g["file"].split("/")[-1] +
        (" (sign-off's copy)" if "/liberty/" in g["file"] else ""))
    add("Arc", lambda g: "CLK ^ -> GCLK ^ (cell_rise)")
    add("Table rows, slew (ps)", lambda g: " / ".join(f"{v:g}" for v in g["rows"]))
    add("Table columns, load (fF)", lambda g: " / ".join(f"{v:g}" for v in g["columns"]))
    add("CLK net driver", lambda g: g["driver"])
    add("CLK net pins + wire (fF)", lambda g: f"{g['clock_pins']:.2f} + {g['clock_wire']:.2f}")
    add("Wire to CLK, derated (ps)", lambda g: f"{g['wire']:.2f}")
    add("Input slew at CLK (ps)", lambda g: f"{g['slew']:.2f}")
    add("GCLK loads", lambda g: str(g["loads"]))
    add("GCLK net pins + wire (fF)", lambda g: f"{g['gated_pins']:.2f} + {g['gated_wire']:.2f}")
    add("GCLK pi model C2 / Rpi / C1", lambda g: "{:.2f} / {:.3f} / {:.2f}".format(*g["pi"][:3])
        if g["pi"] else "none (no parasitics)")
    add("GCLK effective load (fF)", lambda g: f"{g['ceff']:.2f}")
    add("Table value (ps)", lambda g: f"{g['table']:.2f}")
    add("Derate on the arc", lambda g: f"{g['arc'] / g['table']:.3f}")
    add("CLK->GCLK, derated (ps)", lambda g: f"{g['arc']:.2f}")
    add("Stage, driver to GCLK (ps)", lambda g: f"{g['stage']:.2f}")
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    return "\n".join("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()
                     for row in rows)


def compare(arguments):
    flow = read_side(arguments.flow, "flow")
    signoff = read_side(arguments.signoff, "signoff")
    proposed = read_side(arguments.proposed, "proposed") if arguments.proposed else None
    report = []

    # Every side must time the same gates
    named = [("flow", flow), ("signoff", signoff)] + ([("proposed", proposed)] if proposed else [])
    for name, side in named[1:]:
        if set(side["gates"]) != set(flow["gates"]):
            only = sorted(set(side["gates"]) ^ set(flow["gates"]))
            raise TraceError(f"the {name} side times other gates than the flow side: {only[:5]}")
    for name, side in named:
        report.append(f"{name}: {len(side['gates'])} clock gates timed, "
                      f"{len(side['unclocked'])} without a clock, worst hold at FF {side['worst_hold']:.2f} ps, "
                      f"{len(side['ports'])} gated input-port ends within 60 ps")
        report.append(f"{name}: port budgets count from {side.get('reference', 'no register')}")
        if "slow_setup" in side:
            report.append(f"{name}: worst setup at SS {side['slow_setup']:.2f} ps")
        if side["nets"]:
            nets, differ, missing = side["nets"]
            report.append(f"{name}: {differ} of {nets} nets with another wire capacitance at fast than "
                          f"at slow, {missing} of them with none at fast")

    # The gate whose stage differs most
    differences = sorted(((signoff["gates"][gate]["stage"] - row["stage"], gate)
                          for gate, row in flow["gates"].items()), reverse=True)
    largest, worst_gate = differences[0]
    report.append(f"stage difference, sign-off less flow: largest {largest:.2f} ps "
                  f"({worst_gate}), smallest {differences[-1][0]:.2f} ps")
    for limit in (1.0, 5.0, 10.0):
        count = sum(1 for difference, _ in differences if abs(difference) > limit)
        report.append(f"  gates more than {limit:g} ps apart: {count}")
    wireless = [gate for gate, row in flow["gates"].items()
                if row["clock_wire"] == 0.0 and signoff["gates"][gate]["clock_wire"] > 0.0]
    report.append(f"  gates whose CLK net has no wire at fast in the flow and has one in sign-off: {len(wireless)}")
    parts = [(signoff["gates"][gate]["wire"] - row["wire"],
              signoff["gates"][gate]["arc"] - row["arc"]) for gate, row in flow["gates"].items()]
    report.append("  of the differences, the wire to CLK accounts for "
                  f"{sum(part[0] for part in parts):.1f} ps and the arc for "
                  f"{sum(part[1] for part in parts):.1f} ps, summed over all gates")

    if proposed:
        apart = max((abs(signoff["gates"][gate]["stage"] - row["stage"]), gate)
                    for gate, row in proposed["gates"].items())
        report.append(f"stage difference, sign-off less proposed: largest {apart[0]:.2f} ps ({apart[1]})")

    gates = [worst_gate]
    if arguments.gate and arguments.gate != worst_gate:
        if arguments.gate not in flow["gates"]:
            raise TraceError(f"gate {arguments.gate} is not in the traced database")
        gates.append(arguments.gate)
    for gate in gates:
        difference = signoff["gates"][gate]["stage"] - flow["gates"][gate]["stage"]
        report.append("")
        report.append(f"{gate}: sign-off less flow {difference:.2f} ps")
        report.append(terms_table(gate, named))

    # Input-port hold into gated registers, each side against sign-off
    for name, side in named:
        if name == "signoff":
            continue
        common = sorted(set(side["ports"]) & set(signoff["ports"]))
        if not common:
            raise TraceError(f"the {name} and signoff sides share no gated input-port end")
        gaps = sorted((side["ports"][end][1] - signoff["ports"][end][1], end) for end in common)
        high, high_end = gaps[-1]
        low, low_end = gaps[0]
        report.append("")
        report.append(f"gated input-port hold, {name} less sign-off, {len(common)} ends in both: "
                      f"largest {high:+.2f} ps ({high_end}), smallest {low:+.2f} ps ({low_end})")
        for gap, end in gaps[-5:][::-1]:
            report.append(f"  {end} from {side['ports'][end][0]}: {name} {side['ports'][end][1]:.2f}, "
                          f"sign-off {signoff['ports'][end][1]:.2f} ({gap:+.2f})")
        if name == "proposed":
            margin = max(0.0, math.ceil(round(high * 10.0, 6)) / 10.0)
            report.append(f"  port margin that would remain needed: {margin:.1f} ps")
    return "\n".join(report)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--proposed")
    parser.add_argument("--gate", help="a gate to show beside the one that differs most")
    parser.add_argument("--out")
    arguments = parser.parse_args()
    print("ff_gate_compare: reading the sides")
    try:
        text = compare(arguments)
    except TraceError as error:
        print(f"FF GATE COMPARE FAIL: {error}")
        return 1
    print(text)
    if arguments.out:
        with open(arguments.out, "w") as stream:
            stream.write("# Generated by scripts/ff_gate_compare.py; do not edit\n" + text + "\n")
    print("FF GATE COMPARE DONE")
    return 0


if __name__ == "__main__":
    sys.exit(main())
