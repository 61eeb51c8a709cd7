#!/usr/bin/env python3
"""Apply the kit update's cell replacements to the synthesized netlist.

Usage: eco_netlist.py --netlist SYNTH.v --banned banned_cells.txt --out OUT.v

The kit-update ECO (flow/eco_kit_edit.tcl) replaces every banned instance of
the frozen block. The ECO's sign-off compares its routed netlist with a
gate-level reference and simulates both, and that reference must hold only
cells of the updated kit, so this script writes the frozen synthesized
netlist with the same replacements, by the same rules and names:

- an inverting AND-OR or OR-AND cell (AOI..., OAI...) becomes its
  non-inverting twin (AO..., OA...) of the same Vt on the instance's own
  name, whose output drives a new net INSTANCE_kit_net, and an INVx2 of the
  same Vt, INSTANCE_kit_inv, drives the old output net from it;
- an x1-drive SLVT flip-flop becomes its LVT flavour.

It fails on a banned cell that neither rule covers, on an instance it
cannot parse, and if any banned instance is left in what it writes.
"""
import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s*)(\S+)\s+(\S+)\s*\($")
PIN = re.compile(r"^\s*\.(\w+)\((.*)\),?$")


def read_banned(path):
    banned = set()
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            banned.add(fields[0])
    if not banned:
        sys.exit(f"eco_netlist: no banned cell in {path}")
    return banned


def replacement(cell):
    """The rule for a banned cell: ('twin', new_cell, inverter) or ('flop', new_cell)."""
    match = re.match(r"^(AOI|OAI)(\w+)_ASAP7_75t_(SL|L|R)$", cell)
    if match:
        kind, rest, vt = match.groups()
        return ("twin", f"{kind[:-1]}{rest}_ASAP7_75t_{vt}", f"INVx2_ASAP7_75t_{vt}")
    match = re.match(r"^(\w*DF\w*x1)_ASAP7_75t_SL$", cell)
    if match:
        return ("flop", f"{match.group(1)}_ASAP7_75t_L")
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--banned", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    banned = read_banned(args.banned)
    with open(args.netlist) as stream:
        lines = stream.read().split("\n")

    out = []
    wires = []
    counts = {}
    index = 0
    while index < len(lines):
        line = lines[index]
        match = INSTANCE.match(line)
        if not match or match.group(2) not in banned:
            out.append(line)
            index += 1
            continue
        indent, cell, name = match.groups()
        rule = replacement(cell)
        if rule is None:
            sys.exit(f"eco_netlist: no replacement rule for the banned cell {cell} ({name})")
        # The instance's pin lines, up to its closing ");"
        pins = []
        index += 1
        while index < len(lines) and lines[index].strip() != ");":
            pin = PIN.match(lines[index])
            if not pin:
                sys.exit(f"eco_netlist: cannot parse line {index + 1}: {lines[index]}")
            pins.append((pin.group(1), pin.group(2)))
            index += 1
        if index >= len(lines):
            sys.exit(f"eco_netlist: instance {name} has no end")
        index += 1
        counts[cell] = counts.get(cell, 0) + 1
        if rule[0] == "flop":
            body = [(pin, net) for pin, net in pins]
            new_cell = rule[1]
            extra = []
        else:
            outputs = [net for pin, net in pins if pin == "Y"]
            if len(outputs) != 1:
                sys.exit(f"eco_netlist: {name} ({cell}) has no single Y pin")
            bare = name[1:].rstrip() if name.startswith("\\") else name
            new_net = f"{bare}_kit_net"
            inverter = f"{bare}_kit_inv"
            wires.append(new_net)
            body = [(pin, new_net if pin == "Y" else net) for pin, net in pins]
            new_cell = rule[1]
            extra = [f"{indent}{rule[2]} {inverter} (",
                     f"{indent}  .A({new_net}),",
                     f"{indent}  .Y({outputs[0]})",
                     f"{indent});"]
        out.append(f"{indent}{new_cell} {name} (")
        for position, (pin, net) in enumerate(body):
            comma = "," if position < len(body) - 1 else ""
            out.append(f"{indent}  .{pin}({net}){comma}")
        out.append(f"{indent});")
        out.extend(extra)

    # Declare the new nets after the module header's first wire
    if wires:
        for position, line in enumerate(out):
            if re.match(r"^\s*wire\s", line):
                out[position:position] = [f"  wire {net};" for net in wires]
                break
        else:
            sys.exit("eco_netlist: no wire declaration to put the new nets after")

    text = "\n".join(out)
    left = [cell for cell in banned if re.search(rf"^\s*{re.escape(cell)}\s", text, re.M)]
    if left:
        sys.exit(f"eco_netlist: banned cells left: {' '.join(sorted(left))}")
    header = f"// Written by scripts/eco_netlist.py from {args.netlist}: the kit update's replacements\n"
    with open(args.out, "w") as stream:
        stream.write(header + text)
    total = sum(counts.values())
    for cell in sorted(counts):
        print(f"eco_netlist: {counts[cell]:6d} {cell}")
    print(f"eco_netlist: {total} instances replaced, {len(wires)} inverters added, wrote {args.out}")


if __name__ == "__main__":
    main()
