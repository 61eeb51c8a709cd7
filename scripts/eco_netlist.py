#!/usr/bin/env python3
"""Apply the kit-update ECO's cell replacements to the synthesized netlist.

Usage: eco_netlist.py --netlist SYNTH.v --replaced replaced.txt --banned banned_cells.txt --out OUT.v

The kit-update ECO (flow/eco_kit_edit.tcl) replaces every banned instance of
the frozen block and lists each replacement in replaced.txt (instance,
banned master, new master, added inverter). The ECO's sign-off compares its
routed netlist with a gate-level reference and simulates both, and that
reference must hold only cells of the updated kit, so this script writes the
frozen synthesized netlist with the replacements of that list, as the ECO
made them: the new master on the instance's own name, and where the list
names an inverter, the old output net driven by that INVx2 of the same Vt
from a new net INSTANCE_kit_net.

The flow's repair after synthesis may give a cell another Vt of the same
function (a designed-tree block's routed hold stage and timing repair swap
Vt), so a listed instance must have the banned master's function in the
netlist, not its Vt: AOI221x1_ASAP7_75t_L in the netlist matches
AOI221x1_ASAP7_75t_SL in the list. The new master and its inverter take
the Vt that the ECO gave them, and the count of such Vt changes is printed.

It fails on a list line it cannot read, on a listed instance that the
netlist lacks or whose function differs, on a banned instance that the list
leaves out, and if any banned instance is left in what it writes.
"""
import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s*)(\S+)\s+(\S+)\s*\($")
PIN = re.compile(r"^\s*\.(\w+)\((.*)\),?$")
VT = re.compile(r"_ASAP7_75t_(SL|L|R)$")


def function(master):
    """The cell's name without its Vt suffix: AOI221x1_ASAP7_75t_L -> AOI221x1."""
    vt = VT.search(master)
    if not vt:
        sys.exit(f"eco_netlist: no Vt in {master}")
    return master[: vt.start()]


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


def read_replaced(path):
    """Instance -> (banned master, new master, inverter name or None)."""
    replaced = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) < 4:
                sys.exit(f"eco_netlist: {path}:{number}: cannot read: {line.rstrip()}")
            inverter = fields[3] if fields[3].endswith("_kit_inv") else None
            replaced[fields[0]] = (fields[1], fields[2], inverter)
    return replaced


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--replaced", required=True)
    parser.add_argument("--banned", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    banned = read_banned(args.banned)
    replaced = read_replaced(args.replaced)
    with open(args.netlist) as stream:
        lines = stream.read().split("\n")

    out = []
    wires = []
    done = set()
    vt_changed = 0
    index = 0
    while index < len(lines):
        line = lines[index]
        match = INSTANCE.match(line)
        if not match or (match.group(2) not in banned and match.group(3) not in replaced):
            out.append(line)
            index += 1
            continue
        indent, cell, name = match.groups()
        if name not in replaced:
            sys.exit(f"eco_netlist: the banned instance {name} ({cell}) is not in {args.replaced}")
        old_master, new_cell, inverter = replaced[name]
        if function(old_master) != function(cell):
            sys.exit(f"eco_netlist: {name} is {cell} in the netlist, {old_master} in {args.replaced}")
        if old_master != cell:
            vt_changed += 1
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
        done.add(name)
        extra = []
        if inverter:
            outputs = [net for pin, net in pins if pin == "Y"]
            if len(outputs) != 1:
                sys.exit(f"eco_netlist: {name} ({cell}) has no single Y pin")
            vt = VT.search(new_cell)
            if not vt:
                sys.exit(f"eco_netlist: no Vt in {new_cell}")
            new_net = inverter[: -len("_kit_inv")] + "_kit_net"
            wires.append(new_net)
            pins = [(pin, new_net if pin == "Y" else net) for pin, net in pins]
            extra = [f"{indent}INVx2_ASAP7_75t_{vt.group(1)} {inverter} (",
                     f"{indent}  .A({new_net}),",
                     f"{indent}  .Y({outputs[0]})",
                     f"{indent});"]
        out.append(f"{indent}{new_cell} {name} (")
        for position, (pin, net) in enumerate(pins):
            comma = "," if position < len(pins) - 1 else ""
            out.append(f"{indent}  .{pin}({net}){comma}")
        out.append(f"{indent});")
        out.extend(extra)

    missing = sorted(set(replaced) - done)
    if missing:
        sys.exit(f"eco_netlist: {len(missing)} listed instances are not in the netlist, the first {missing[0]}")
    # Declare the new nets ahead of the module's first wire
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
    header = (f"// Written by scripts/eco_netlist.py from {args.netlist} "
              f"with the replacements of {args.replaced}\n")
    with open(args.out, "w") as stream:
        stream.write(header + text)
    print(f"eco_netlist: {len(done)} instances replaced ({vt_changed} with another Vt in the netlist than in "
          f"the layout), {len(wires)} inverters added, wrote {args.out}")


if __name__ == "__main__":
    main()
