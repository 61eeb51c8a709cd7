#!/usr/bin/env python3
# Power split of a signed-off block

import argparse
import csv
import json
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

from scan_shift import model_pins, read_netlist
from xcheck import ROOT, CheckError, write_models

COLUMNS = ["internal_w", "switching_w", "leakage_w", "total_w"]
FIGURES = {"internal_w": "internal_power_mw", "switching_w": "switching_power_mw",
           "leakage_w": "leakage_power_mw", "total_w": "power_mw"}
TOLERANCE_MW = 0.01
CLOCK_PORTS = ["clk", "cfg_clk"]

SEQUENTIAL = re.compile(r"^(ASYNC_)?(DFF|SDF)")
MACRO = re.compile(r"^fakeram")
GATE_CELL = re.compile(r"^ICG")
TREE_CELL = re.compile(r"^(BUF|INV|CKINV|HB)")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
VT = re.compile(r"_ASAP7_75t_(L|SL|R)$")
ANONYMOUS = re.compile(r"^_\d+_(_kit_inv)?$")

# Clock cells by name, for each tree
# Each rule is a part name and a pattern on the instance name. The trace
# from the clock ports decides which cells are clock cells; the names only
# decide the part, and a traced cell that no rule names is an error.
DESIGNED_CLOCK = [
    ("clock pin buffer (clk_pin_buffer)", r"^clk_pin_buffer$"),
    ("spine repeaters (clk_spine_*)", r"^clk_spine_\d+$"),
    ("tree level {level} (clk_tree_l{level}_*)", r"^clk_tree_l(?P<level>\d+)_[\d_]+$"),
    ("gates (*.icg, ICGx8DC)", r"\.icg$"),
    ("gate clones (*.icg_clone<k>, ICGx8DC)", r"\.icg_clone\d+$"),
    ("leaf buffers (clk_leaf_*)", r"^clk_leaf_\d+$"),
    ("balancing pads (clk_pad_*)", r"^clk_pad_\d+$"),
    ("SRAM branch (clk_sram*)", r"^clk_sram"),
]
BUILDER_CLOCK = [
    ("gates (*.icg, ICGx2)", r"\.icg$"),
    ("SRAM taps (clkbuf_macro*), {side}", r"^clkbuf_macro"),
    ("leaf buffers (clkbuf_leaf_*), {side}", r"^clkbuf_leaf_"),
    ("tree buffers (clkbuf_*), {side}", r"^clkbuf_"),
    ("load cells (clkload*), {side}", r"^clkload\d+$"),
    ("slew buffers (clkslew_*), {side}", r"^clkslew_\d+$"),
    ("balancing delays (clkdelay_*), {side}", r"^clkdelay_\d+$"),
    ("tree builder delays (delaybuf_*), {side}", r"^delaybuf_\d+_"),
    ("repair buffers on the clock nets (wire*), {side}", r"^wire\d+$"),
]
CFG_CLOCK = ("cfg_clk tree (clkbuf_*, clkload*)", r"^(clkbuf_|clkload\d+$)")

# Names that only clock cells take
CLOCK_NAME = re.compile(r"^(clk|delaybuf_)|\.icg(_clone\d+)?$")

# Other cells by name
NAMED = [
    ("hold buffers (hold*)", r"^hold\d+$"),
    ("port hold buffers (leda_port_hold_*)", r"^leda_port_hold_\d+$"),
    ("port buffers (input*, output*)", r"^(input|output)\d+$"),
    ("scan port buffers (scan_*_buffer)", r"^scan_(in|out)_\d+_buffer$"),
    ("repair buffers (place*, fanout*, load_slew*, wire*, rebuffer*, split*)",
     r"^(place|fanout|load_slew|wire|rebuffer|split)\d*$"),
    ("ECO cells (eco_*)", r"^eco_"),
]


def read_report(path):
    """Sign-off's power figures in mW."""
    try:
        figures = json.loads(Path(path).read_text())["figures"]
        return {key: float(figures[key]) for key in
                ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                 "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]}
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CheckError(f"{path}: no power figures ({error!r})")


def read_instances(path):
    """Rows of power/instances.tsv: {instance: (cell, {column: mW})}."""
    rows = {}
    try:
        with open(path, newline="") as table:
            reader = csv.reader(table, delimiter="\t")
            header = next(reader, None)
            if header != ["instance", "cell"] + COLUMNS:
                raise CheckError(f"{path}: unexpected header {header}")
            for number, row in enumerate(reader, 2):
                if len(row) != 6:
                    raise CheckError(f"{path}:{number}: {len(row)} fields, expected 6")
                try:
                    values = {column: float(text) * 1e3 for column, text in zip(COLUMNS, row[2:])}
                except ValueError:
                    raise CheckError(f"{path}:{number}: unparsed number in {row}")
                parts = values["internal_w"] + values["switching_w"] + values["leakage_w"]
                if abs(parts - values["total_w"]) > 1e-9 + 1e-6 * abs(parts):
                    raise CheckError(f"{path}:{number}: total is not internal + switching + leakage")
                if row[0] in rows:
                    raise CheckError(f"{path}:{number}: instance {row[0]} listed twice")
                rows[row[0]] = (row[1], values)
    except OSError as error:
        raise CheckError(f"{path}: {error}")
    if not rows:
        raise CheckError(f"{path}: no instances")
    return rows


def read_config(path):
    """The sign-off configuration with its includes merged."""
    merged = {}
    pending = [Path(path)]
    while pending:
        current = pending.pop()
        try:
            config = tomllib.loads(current.read_text())
        except (OSError, tomllib.TOMLDecodeError) as error:
            raise CheckError(f"{current}: {error}")
        include = config.pop("include", [])
        for name in [include] if isinstance(include, str) else include:
            pending.append(ROOT / name)
        for key, value in config.items():
            if isinstance(value, dict) and isinstance(merged.get(key), dict):
                merged[key].update(value)
            else:
                merged.setdefault(key, value)
    return merged


def output_ports(path):
    """Output port bits of the netlist's module."""
    text = Path(path).read_text()
    ports = []
    for msb, lsb, names in re.findall(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", text, re.M):
        for port in names.split(","):
            port = port.strip()
            if msb:
                low, high = sorted([int(msb), int(lsb)])
                ports += [f"{port}[{bit}]" for bit in range(low, high + 1)]
            else:
                ports.append(port)
    if not ports:
        raise CheckError(f"{path}: no output ports")
    return ports


def connections(instances, directions, drivers, resolve):
    """Each instance's pins as (pin, direction, net), with the bits of a bus pin apart."""
    pins_of = {}
    for instance, (cell, pins) in instances.items():
        found = []
        for pin, value in pins.items():
            direction = directions[cell].get(pin)
            if direction is None:
                raise CheckError(f"pin {pin} of {instance} is not a pin of {cell}")
            nets = value[1:-1].split(",") if value.startswith("{") else [value]
            for net in nets:
                net = net.strip()
                net = resolve(net[1:].strip() if net.startswith("\\") else net)
                if not net or re.match(r"\d+'[bh]", net):
                    continue
                found.append((pin, direction, net))
                if direction == "output":
                    drivers.setdefault(net, (instance, pin))
        pins_of[instance] = found
    return pins_of


def loads_of(pins_of):
    """Input pins on each net."""
    loads = defaultdict(list)
    for instance, pins in pins_of.items():
        for pin, direction, net in pins:
            if direction == "input":
                loads[net].append((instance, pin))
    return loads


def trace_clocks(instances, pins_of, loads, resolve):
    """Cells of the clock network from each clock port: {instance: (port, below a gate)}."""
    found = {}
    for port in CLOCK_PORTS:
        frontier = [(resolve(port), False)]
        while frontier:
            net, below = frontier.pop()
            for instance, pin in loads.get(net, []):
                cell = instances[instance][0]
                if MACRO.match(cell) or SEQUENTIAL.match(cell):
                    if pin not in ("clk", "CLK"):
                        raise CheckError(f"the {port} tree reaches pin {pin} of {instance} ({cell})")
                    continue
                if GATE_CELL.match(cell) and pin != "CLK":
                    raise CheckError(f"the {port} tree reaches pin {pin} of gate {instance}")
                if not (GATE_CELL.match(cell) or TREE_CELL.match(cell)):
                    raise CheckError(f"the {port} tree reaches {instance} ({cell}), not a buffer, inverter or gate")
                if instance in found:
                    if found[instance][0] != port:
                        raise CheckError(f"{instance} is on both clock trees")
                    continue
                found[instance] = (port, below)
                for _, direction, output in pins_of[instance]:
                    if direction == "output":
                        frontier.append((output, below or bool(GATE_CELL.match(cell))))
    return found


def unit_of(instance):
    """The top-level unit of an instance name."""
    top = instance.split(".")[0]
    return top if top.startswith("u_") else "top level"


def cell_units(instances, pins_of, drivers, resolve, clock, ports):
    """For each cell that is no register, macro or clock cell: {unit: endpoints it reaches}."""
    walked = {name for name, (cell, _) in instances.items()
              if not (SEQUENTIAL.match(cell) or MACRO.match(cell) or name in clock)}

    # Endpoints: register, macro and gate inputs other than the clock, and output ports
    endpoints = defaultdict(list)
    for name, (cell, _) in instances.items():
        if SEQUENTIAL.match(cell) or MACRO.match(cell) or GATE_CELL.match(cell):
            for pin, direction, net in pins_of[name]:
                if direction == "input" and pin not in ("clk", "CLK"):
                    endpoints[(name, unit_of(name))].append(net)
    for port in ports:
        endpoints[(port, "output ports")].append(resolve(port))

    # Walk back from each endpoint through the cells to be assigned
    reached = defaultdict(Counter)
    for (endpoint, unit), nets in endpoints.items():
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net not in drivers:
                continue
            driver = drivers[net][0]
            if driver not in walked or driver in seen:
                continue
            seen.add(driver)
            reached[driver][unit] += 1
            stack += [other for _, direction, other in pins_of[driver] if direction == "input"]
    return reached


def majority(counts):
    if not counts:
        return "reaching no register, macro or port"
    return sorted(counts.items(), key=lambda item: (-item[1], item[0]))[0][0]


def clock_part(instance, root, below, tree):
    """The part of a clock cell, by its tree, trace and name."""
    if root == "cfg_clk":
        part, pattern = CFG_CLOCK
        if not re.search(pattern, instance):
            raise CheckError(f"cfg_clk tree cell {instance} matches no rule of that tree")
        return part
    for part, pattern in DESIGNED_CLOCK if tree == "designed" else BUILDER_CLOCK:
        match = re.search(pattern, instance)
        if match:
            return part.format(side="below the gates" if below else "above the gates", **match.groupdict())
    raise CheckError(f"clock cell {instance} matches no rule of the {tree} tree")


def split(args):
    report = read_report(args.report)
    rows = read_instances(args.instances)
    config = read_config(args.config)
    macro_mw = config.get("power", {}).get("macro_mw", {})
    print(f"power_split: {len(rows)} instances in {args.instances}")

    models = write_models(Path(args.build) / "models")
    directions = model_pins(models)
    instances, drivers, resolve = read_netlist(args.netlist, directions)
    ports = output_ports(args.netlist)
    pins_of = connections(instances, directions, drivers, resolve)
    loads = loads_of(pins_of)
    print(f"power_split: {len(instances)} instances in {args.netlist}")

    # Tie the two lists together
    # A netlist instance without a power row is a failure, but the split goes
    # on without it, so that the totals show what it leaves out.
    problems = []
    missing = [name for name in instances if name not in rows]
    if missing:
        problems.append(f"{len(missing)} netlist instances have no power row, the first {missing[0]}")
    for name, (cell, _) in rows.items():
        if name in instances:
            if instances[name][0] != cell:
                raise CheckError(f"{name} is {cell} in the power rows and {instances[name][0]} in the netlist")
        elif not PHYSICAL.match(cell):
            raise CheckError(f"power row {name} ({cell}) is not in the netlist")

    clock = trace_clocks(instances, pins_of, loads, resolve)
    gates = sorted(name for name, (root, _) in clock.items() if GATE_CELL.match(instances[name][0]))
    print(f"power_split: {len(clock)} clock cells traced from {', '.join(CLOCK_PORTS)}, {len(gates)} of them gates")
    reached = cell_units(instances, pins_of, drivers, resolve, clock, ports)

    # Classify every row
    parts = defaultdict(lambda: {"group": None, "count": 0, **{column: 0.0 for column in COLUMNS}})
    leakage = defaultdict(lambda: {"count": 0, "leakage_w": 0.0})
    for name, (cell, values) in rows.items():
        if name in clock:
            group, part = "clock network", clock_part(name, *clock[name], args.tree)
        elif CLOCK_NAME.search(name):
            raise CheckError(f"{name} ({cell}) has a clock cell's name but is not on a clock tree")
        elif MACRO.match(cell):
            group, part = "macros", "macros (Liberty)"
        elif SEQUENTIAL.match(cell):
            group, part = "registers", "registers (SDF*, DFF*)"
        elif PHYSICAL.match(cell):
            group, part = "physical", "fill, tap and decap cells"
        elif ANONYMOUS.match(name):
            group, part = "combinational", f"combinational, {majority(reached.get(name))}"
        else:
            named = [part for part, pattern in NAMED if re.search(pattern, name)]
            if not named:
                raise CheckError(f"no rule classifies {name} ({cell})")
            group, part = "buffers", named[0]
        entry = parts[part]
        if entry["group"] not in (None, group):
            raise CheckError(f"part {part} holds cells of two groups")
        entry["group"] = group
        entry["count"] += 1
        for column in COLUMNS:
            entry[column] += values[column]
        vt = "macros" if MACRO.match(cell) else VT.search(cell)
        if vt is None:
            raise CheckError(f"no Vt in cell {cell} of {name}")
        vt = vt if vt == "macros" else vt.group(1)
        leakage[vt]["count"] += 1
        leakage[vt]["leakage_w"] += values["leakage_w"]

    # Add each macro's configured power, as sign-off does
    configured = 0.0
    for name, (cell, _) in rows.items():
        if MACRO.match(cell):
            if cell not in macro_mw:
                raise CheckError(f"no power.macro_mw for {cell} in {args.config}")
            configured += float(macro_mw[cell])
    parts["macros (power.macro_mw of the configuration)"] = {
        "group": "macros", "count": 0, "internal_w": 0.0, "switching_w": 0.0, "leakage_w": 0.0,
        "total_w": configured}

    below = [name for name, (root, under) in clock.items() if under]
    print(f"power_split: {len(below)} clock cells below the gates, "
          f"{sum(rows[name][1]['total_w'] for name in below if name in rows):.4f} mW")
    return report, parts, leakage, gates, problems


def sums(parts, group=None):
    return {column: sum(entry[column] for entry in parts.values() if group in (None, entry["group"]))
            for column in COLUMNS}


def verify(report, parts, leakage):
    """Failures of the split against sign-off's own figures."""
    failures = []
    total = sums(parts)
    for column, figure in FIGURES.items():
        if abs(total[column] - report[figure]) > TOLERANCE_MW:
            failures.append(f"the parts' {column[:-2]} power {total[column]:.4f} mW does not add up to sign-off's "
                            f"{figure} {report[figure]:.4f} mW")
    checks = [("clock network", "clock_power_mw"), ("registers", "sequential_power_mw"),
              ("macros", "macro_power_mw")]
    for group, figure in checks:
        value = sums(parts, group)["total_w"]
        if abs(value - report[figure]) > TOLERANCE_MW:
            failures.append(f"the {group} parts give {value:.4f} mW, sign-off's {figure} {report[figure]:.4f} mW")
    rest = sum(sums(parts, group)["total_w"] for group in ["combinational", "buffers", "physical"])
    if abs(rest - report["combinational_power_mw"]) > TOLERANCE_MW:
        failures.append(f"the combinational, buffer and physical parts give {rest:.4f} mW, "
                        f"sign-off's combinational_power_mw {report['combinational_power_mw']:.4f} mW")
    vt_sum = sum(entry["leakage_w"] for entry in leakage.values())
    if abs(vt_sum - report["leakage_power_mw"]) > TOLERANCE_MW:
        failures.append(f"leakage by Vt gives {vt_sum:.4f} mW, sign-off's {report['leakage_power_mw']:.4f} mW")
    return failures


GROUPS = ["macros", "clock network", "registers", "combinational", "buffers", "physical"]


def ordered(parts):
    """Parts by group, then by total power within it, largest first."""
    return sorted(parts.items(), key=lambda item: (GROUPS.index(item[1]["group"]), -item[1]["total_w"], item[0]))


def print_table(report, parts, leakage):
    print(f"{'part':72s} {'count':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total':>9s}")
    for group in GROUPS:
        members = {name: entry for name, entry in parts.items() if entry["group"] == group}
        if not members:
            continue
        for name, entry in ordered(members):
            print(f"{name:72s} {entry['count'] or '-':>7} " + " ".join(f"{entry[column]:9.4f}" for column in COLUMNS))
        group_sum = sums(parts, group)
        count = sum(entry["count"] for entry in members.values())
        print(f"{'  = ' + group:72s} {count:7d} " + " ".join(f"{group_sum[column]:9.4f}" for column in COLUMNS))
    total = sums(parts)
    count = sum(entry["count"] for entry in parts.values())
    print(f"{'total':72s} {count:7d} " + " ".join(f"{total[column]:9.4f}" for column in COLUMNS))
    print(f"{'sign-off (report.json)':72s} {'':7s} " + " ".join(f"{report[FIGURES[column]]:9.4f}" for column in COLUMNS))
    print(f"sign-off's clock_power_mw {report['clock_power_mw']:.4f}, sequential_power_mw "
          f"{report['sequential_power_mw']:.4f}, macro_power_mw {report['macro_power_mw']:.4f}, "
          f"combinational_power_mw {report['combinational_power_mw']:.4f}")
    print("leakage by Vt: " + ", ".join(f"{vt} {entry['count']} cells {entry['leakage_w']:.4f} mW"
                                        for vt, entry in sorted(leakage.items())))


def main():
    parser = argparse.ArgumentParser(description="Split sign-off's power of a block by part")
    parser.add_argument("--signoff", default="build/signoff/leda_sic",
                        help="sign-off's output folder, with report.json and power/instances.tsv")
    parser.add_argument("--instances", help="power rows (default: SIGNOFF/power/instances.tsv)")
    parser.add_argument("--report", help="sign-off report (default: SIGNOFF/report.json)")
    parser.add_argument("--netlist", default="build/leda_sic/final.v", help="the block's final netlist")
    parser.add_argument("--config", default="signoff/leda_sic.toml", help="sign-off configuration of the block")
    parser.add_argument("--tree", choices=["designed", "builder"], default="designed",
                        help="the clock tree's kind: release 1.1's designed tree or release 1.0's tree builder")
    parser.add_argument("--json", help="write the split to this file")
    parser.add_argument("--build", default="build/checks/power_split", help="folder for the cell models")
    args = parser.parse_args()
    args.instances = args.instances or f"{args.signoff}/power/instances.tsv"
    args.report = args.report or f"{args.signoff}/report.json"

    try:
        report, parts, leakage, gates, problems = split(args)
    except CheckError as error:
        print(f"FAIL power_split: {error}")
        return 1
    print_table(report, parts, leakage)
    failures = problems + verify(report, parts, leakage)
    if args.json:
        Path(args.json).write_text(json.dumps({"report": report, "parts": parts, "leakage": leakage,
                                               "gates": gates, "failures": failures}, indent=1))
    if failures:
        for failure in failures:
            print(f"FAIL power_split: {failure}")
        return 1
    print(f"PASS power_split: {len(parts)} parts add up to sign-off's {report['power_mw']:.4f} mW "
          f"and its clock network's {report['clock_power_mw']:.4f} mW within {TOLERANCE_MW} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
