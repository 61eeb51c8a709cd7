#!/usr/bin/env python3
# Structural check of the clock gates and their clones
#
# The designed clock tree clones each clock gate by region after the RTL
# freeze (specification, Clocks and test, Release 1.1 tree, Checking the
# clones). On the final netlist, against the synthesized one, this check
# verifies that:
# - every clock gate is a gate of the synthesized netlist, or is named
#   G_clone<k> after one such gate G;
# - the ENA and SE pins of every clone are driven, through buffers only, from
#   the same nets as its gate's, and SE from scan_en;
# - the CLK pin of every gate and clone is reached, through buffers only,
#   from the clock port of its gate in the synthesized netlist;
# - a gate and its clones together drive, through buffers only, exactly the
#   registers that the gate drove in the synthesized netlist, each register
#   from one of them, and nothing else.
# With --mutate it writes broken copies of the final netlist (two clones of
# different gates with their outputs swapped, one clone's ENA moved to
# another gate's enable, one clone's SE tied low, a gated register moved onto
# a leaf of the registers on clk itself, a gate clocked from below another
# gate, and, where buffers stand between the gates and their registers, one
# such buffer fed from another gate's subtree) and exits 0 only if the check
# fails on each of them.

import argparse
import re
import sys
from pathlib import Path

from scan_shift import model_pins, read_netlist
from xcheck import ROOT, CheckError, write_models

BUFFER = re.compile(r"(BUF|HB)")
GATE = re.compile(r"ICG")
CLONE = re.compile(r"^(.*)_clone(\d+)$")


def behind_buffers(net, instances, drivers):
    """The net that drives net through buffers only."""
    for _ in range(64):
        if net not in drivers:
            return net
        instance, _ = drivers[net]
        cell, pins = instances[instance]
        if not BUFFER.match(cell):
            return net
        net = pins["A"]
    raise CheckError(f"more than 64 buffers ahead of {net}")


def loads_of(instances, directions):
    """Every input pin on each net: {net: [(instance, pin)]}."""
    loads = {}
    for instance, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if directions[cell].get(pin) == "input":
                loads.setdefault(net, []).append((instance, pin))
    return loads


def reached(net, instances, loads):
    """The pins that net reaches through buffers only, buffers left out."""
    found = []
    todo = [net]
    for _ in range(100000):
        if not todo:
            return found
        for instance, pin in loads.get(todo.pop(), []):
            cell, pins = instances[instance]
            if BUFFER.match(cell):
                todo.append(pins["Y"])
            else:
                found.append((instance, pin))
    raise CheckError(f"the buffer tree under {net} does not end")


def gates_of(path, models):
    """Gates, their pins' source nets and their registers, from a netlist."""
    directions = model_pins(models)
    instances, drivers, _ = read_netlist(path, directions)
    loads = loads_of(instances, directions)
    gates = {}
    for instance, (cell, pins) in instances.items():
        if not GATE.match(cell):
            continue
        for pin in ("CLK", "ENA", "SE", "GCLK"):
            if pin not in pins:
                raise CheckError(f"clock gate {instance} has no {pin} pin")
        sources = {pin: behind_buffers(pins[pin], instances, drivers) for pin in ("CLK", "ENA", "SE")}
        sinks = reached(pins["GCLK"], instances, loads)
        gates[instance] = (sources, sinks)
    registers = {instance for instance, (cell, pins) in instances.items()
                 if "CLK" in pins and not GATE.match(cell) and not BUFFER.match(cell)}
    return gates, registers, instances


def check(synth, final, models):
    """The list of failures of the final netlist against the synthesized one."""
    before, before_registers, _ = gates_of(synth, models)
    after, after_registers, instances = gates_of(final, models)
    print(f"check_clones: {len(before)} gates in {synth}, {len(after)} gates and clones in {final}")
    failures = []
    if not before:
        failures.append(f"no clock gate in {synth}")
    drives = {}
    for gate, (sources, sinks) in before.items():
        odd = [f"{instance}/{pin}" for instance, pin in sinks if pin != "CLK" or instance not in before_registers]
        if odd:
            failures.append(f"gate {gate} drives pins other than register clocks in {synth}: {odd[:3]}")
        drives[gate] = {instance for instance, pin in sinks}
    clones = {gate: 0 for gate in before}
    seen = {}
    for instance, (sources, sinks) in sorted(after.items()):
        match = CLONE.match(instance)
        gate = match.group(1) if match else instance
        if gate not in before:
            failures.append(f"{instance} is no gate of {synth}, nor a clone of one")
            continue
        if match:
            clones[gate] += 1
        if sources["SE"] != "scan_en":
            failures.append(f"{instance}: SE comes from {sources['SE']}, not scan_en")
        if sources["CLK"] != before[gate][0]["CLK"]:
            failures.append(f"{instance}: CLK comes from {sources['CLK']}, not the gate's clock "
                            f"{before[gate][0]['CLK']}")
        if gate in after:
            if match and sources["ENA"] != after[gate][0]["ENA"]:
                failures.append(f"{instance}: ENA comes from {sources['ENA']}, not from its gate's "
                                f"{after[gate][0]['ENA']}")
        else:
            failures.append(f"{instance}: its gate {gate} is gone from {final}")
        for register, pin in sinks:
            if pin != "CLK" or register not in after_registers:
                failures.append(f"{instance} drives {register}/{pin}, which is no register clock")
            elif register not in drives[gate]:
                failures.append(f"{instance} drives {register}, which gate {gate} did not drive in {synth}")
            elif register in seen:
                failures.append(f"{register} is driven by {seen[register]} and by {instance}")
            else:
                seen[register] = instance
    for gate, registers in sorted(drives.items()):
        lost = sorted(register for register in registers if register not in seen)
        if lost:
            failures.append(f"gate {gate} and its clones no longer drive {len(lost)} of its registers, "
                            f"such as {lost[0]}")
    for gate in sorted(before):
        if gate in after and before[gate][0]["ENA"] != after[gate][0]["ENA"]:
            failures.append(f"gate {gate}: ENA comes from {after[gate][0]['ENA']}, not "
                            f"{before[gate][0]['ENA']} as in {synth}")
    print(f"check_clones: {sum(clones.values())} clones of {sum(1 for count in clones.values() if count)} gates, "
          f"{len(seen)} registers behind gates and clones")
    return failures


def instance_pattern(instance, pin):
    """A pattern for one pin connection of an instance in a netlist's text."""
    return rf"((?:\\{re.escape(instance)} |{re.escape(instance)} )\s*\([^;]*?\.{pin}\s*\()\s*([^()]*?)\s*\)"


def connection(text, instance, pin):
    match = re.search(instance_pattern(instance, pin), text)
    if not match:
        raise CheckError(f"cannot find pin {pin} of {instance}")
    return match.group(2)


def connect(text, instance, pin, net):
    text, count = re.subn(instance_pattern(instance, pin), lambda match: match.group(1) + net + ")", text, count=1)
    if count != 1:
        raise CheckError(f"cannot find pin {pin} of {instance}")
    return text


def broken_copies(final, folder, models):
    """Write the broken copies of the final netlist; return {kind: path}.

    The two clones belong to gates with different enables, since synthesis
    gives gates with the same enable logic one enable net."""
    text = Path(final).read_text()
    after, _, instances = gates_of(final, models)
    clones = {}
    for instance in sorted(after):
        match = CLONE.match(instance)
        if match and match.group(1) in after:
            clones.setdefault(match.group(1), []).append(instance)
    pairs = [(first, second) for first in sorted(clones) for second in sorted(clones)
             if after[first][0]["ENA"] != after[second][0]["ENA"]]
    if not pairs:
        raise CheckError(f"no two gates with clones and different enables in {final}")
    first, second = pairs[0]
    one, other = clones[first][0], clones[second][0]
    copies = {}

    swapped = connect(text, one, "GCLK", connection(text, other, "GCLK"))
    swapped = connect(swapped, other, "GCLK", connection(text, one, "GCLK"))
    copies["outputs of two clones swapped"] = (swapped, f"{one} and {other}")
    copies["ENA moved to another gate's enable"] = (
        connect(text, one, "ENA", connection(text, other, "ENA")), f"{one} takes the ENA of {other}")
    copies["SE tied low"] = (connect(text, one, "SE", "1'b0"), f"{one}")

    # Faults of the gated subtrees: a gated register on a free leaf, gates in
    # series, and a buffer below one gate fed from below another
    free_leaves = sorted(instance for instance in instances if re.match(r"clk_leaf_\d+$", instance))
    if not free_leaves:
        raise CheckError(f"no leaf of the registers on clk itself (clk_leaf_<k>) in {final}")
    register = sorted(after[first][1])[0][0]
    copies["gated register on a free leaf"] = (
        connect(text, register, "CLK", instances[free_leaves[0]][1]["Y"]),
        f"{register} clocked by {free_leaves[0]}")
    copies["gate clocked from below another gate"] = (
        connect(text, first, "CLK", connection(text, second, "GCLK")), f"{first} clocked by {second}'s output")
    below = {}
    for gate in (first, second):
        net = instances[gate][1]["GCLK"]
        below[gate] = sorted(instance for instance, (cell, pins) in instances.items()
                             if BUFFER.match(cell) and pins.get("A") == net)
    if below[first] and below[second]:
        buffer = below[first][0]
        copies["buffer below a gate fed from another gate"] = (
            connect(text, buffer, "A", connection(text, second, "GCLK")), f"{buffer} fed by {second}")
    else:
        print(f"check_clones: no buffer stands below {first} and {second}, as in a tree whose gates "
              f"drive their registers; the copy with a buffer fed from another gate is not written")

    paths = {}
    folder.mkdir(parents=True, exist_ok=True)
    for number, (kind, (body, where)) in enumerate(copies.items(), 1):
        path = folder / f"broken_{number}.v"
        path.write_text(body)
        print(f"broken copy {number}: {kind} ({where}): {path}")
        paths[kind] = path
    return paths


def main():
    parser = argparse.ArgumentParser(description="Structural check of the clock-gate clones")
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--final", required=True, help="final netlist")
    parser.add_argument("--build", default="build/checks/clones")
    parser.add_argument("--mutate", action="store_true",
                        help="check the broken copies of the final netlist; pass only if each fails")
    args = parser.parse_args()
    folder = ROOT / args.build
    try:
        for path in (args.synth, args.final):
            if not Path(path).is_file() or Path(path).stat().st_size == 0:
                raise CheckError(f"{path} missing or empty")
        models = write_models(folder / "models")
        if not args.mutate:
            failures = check(args.synth, args.final, models)
            for failure in failures[:20]:
                print(f"  {failure}")
            if failures:
                print(f"CLONES FAIL: {len(failures)} faults")
                return 1
            print("CLONES PASS")
            return 0
        missed = []
        for kind, path in broken_copies(args.final, folder, models).items():
            failures = check(args.synth, path, models)
            for failure in failures[:5]:
                print(f"  {failure}")
            if failures:
                print(f"broken copy ({kind}): the check failed as it should ({len(failures)} faults)")
            else:
                print(f"broken copy ({kind}): the check passed it")
                missed.append(kind)
        if missed:
            print(f"CLONES FAILS FAIL: the check passed {', '.join(missed)}")
            return 1
        print("CLONES FAILS PASS: the check failed on every broken copy")
        return 0
    except CheckError as error:
        print(f"CLONES FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
