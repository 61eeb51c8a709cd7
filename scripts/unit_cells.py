#!/usr/bin/env python3
# Cells per unit from hierarchical synthesis

"""Roll the cells of a hierarchical synthesis up to the plan's units."""

import argparse
import re
import sys
from collections import defaultdict

# Name each unit's modules and planned cells at LANES = 2
UNITS = [
    ("Register port", ["reg_port", "reg_file"], 2000),
    ("Grid store", ["grid_store"], 4000),
    ("Re-encoder", ["cb_store", "qpp_address", "turbo_encoder", "subblock_writer"], 4000),
    ("Composite remap", ["cb_readout", "gold_sequence", "far_mapper"], 2500),
    ("Cancellation lanes", ["cancel_lane", "combiner"], 20000),
    ("Near demapper", ["near_demapper", "llr_packer"], 9000),
    ("Sequencer", ["alloc_sequencer"], 1500),
    ("Wrappers and top level",
     ["sram_256x256", "sram_256x128", "sram_256x32", "clock_gate", "sync_cell",
      "cancel_datapath", "leda_sic"], None),
]

# Match the cell types and the lines of the Yosys stat report
MACRO = re.compile(r"fakeram")
FLOP = re.compile(r"^(ASYNC_)?(DFF|SDF)")
HEADER = re.compile(r"^=== (.+) ===$")
COUNT = re.compile(r"^\s*(\d+|-)\s+(\S+)( +)(\S.*?)\s*$")
IGNORED = re.compile(r"^\s*(\+-+|\|)|^\s*$|^\s*Chip area for (top )?module|^\s*of which used for"
                     r"|^\s*Printing statistics|^\s*\d+(\.\d+)*\. Printing statistics"
                     r"|^Found gzip magic in file")
LOCAL_KEYS = {"wires", "wire bits", "public wires", "public wire bits", "ports",
              "port bits", "memories", "memory bits", "processes"}


def fail(message):
    print(f"unit_cells: error: {message}", file=sys.stderr)
    sys.exit(1)


def parse(path):
    """Return {module: (cells, {cell type: count}, {submodule: count})} and the total."""
    modules = {}
    total = None
    section = None
    state = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            header = HEADER.match(line.strip())
            if header:
                section = header.group(1)
                state = "counts"
                if section != "design hierarchy":
                    if section in modules:
                        fail(f"{path}:{number}: module {section} appears twice")
                    modules[section] = [None, {}, {}]
                continue
            if IGNORED.match(line) or section is None:
                continue
            count = COUNT.match(line)
            if not count:
                fail(f"{path}:{number}: cannot parse: {line.strip()}")
            value, _area, gap, label = count.groups()
            indented = len(gap) >= 3

            if section == "design hierarchy":
                if label == "cells" and value != "-":
                    total = int(value)
                continue

            entry = modules[section]
            if label in LOCAL_KEYS:
                continue
            if label == "cells":
                entry[0] = int(value)
                state = "cells"
            elif label == "submodules":
                state = "submodules"
            elif state == "cells" and indented:
                entry[1][label] = int(value)
            elif state == "submodules" and indented:
                entry[2][label] = int(value)
            else:
                fail(f"{path}:{number}: unexpected line in {section}: {line.strip()}")
    if not modules:
        fail(f"{path}: no module statistics found")
    if len(modules) == 1:
        fail(f"{path}: one module only; synthesize with SYNTH_HIERARCHICAL=1")
    if total is None:
        fail(f"{path}: no design hierarchy total found")
    for name, (cells, types, _subs) in modules.items():
        if cells is None:
            fail(f"{path}: module {name} has no cell count")
        if sum(types.values()) != cells:
            fail(f"{path}: module {name} lists {sum(types.values())} cells against {cells}")
    return modules, total


def base_name(module):
    return module.split("$", 1)[0].lstrip("\\")


def instance_path(module):
    if "$" not in module:
        return ""
    path = module.split("$", 1)[1]
    return path.split(".", 1)[1] if "." in path else ""


def flat_flops(netlist, paths, top_flops):
    """Count the flops of a flat netlist by the unit of their instance path."""
    counts = defaultdict(int)
    unplaced = 0
    by_length = sorted(paths, key=len, reverse=True)
    cell = re.compile(r"^\s*((?:ASYNC_)?(?:DFF|SDF)\S*)\s+(\S+)\s*\(")
    try:
        with open(netlist) as source:
            for line in source:
                found = cell.match(line)
                if not found:
                    continue
                name = found.group(2).lstrip("\\")
                owner = next((p for p in by_length if p == "" or name.startswith(p + ".")), None)
                counts[paths[owner]] += 1
                unplaced += owner == ""
    except OSError as error:
        fail(str(error))
    if not counts:
        fail(f"{netlist}: no flops found")

    # Refuse a netlist whose names do not follow this hierarchy
    if unplaced != top_flops:
        fail(f"{netlist}: {unplaced} flops outside every module instance, "
             f"against {top_flops} in the top module")
    return counts


def roll_up(modules, total):
    unit_of = {}
    for unit, names, _estimate in UNITS:
        for name in names:
            unit_of[name] = unit

    # Count each module as often as it is instantiated
    instances = defaultdict(int)
    children = set()
    for _cells, _types, subs in modules.values():
        children.update(subs)
    tops = [name for name in modules if name not in children]
    if len(tops) != 1:
        fail(f"expected one top module, found {tops}")

    def walk(name, times):
        if name not in modules:
            fail(f"submodule {name} has no statistics")
        instances[name] += times
        for sub, count in modules[name][2].items():
            walk(sub, times * count)

    walk(tops[0], 1)

    cells = defaultdict(int)
    flops = defaultdict(int)
    macros = defaultdict(int)
    module_rows = defaultdict(lambda: [0, 0])
    paths = {}
    for name, times in instances.items():
        base = base_name(name)
        if base not in unit_of:
            fail(f"module {name} belongs to no unit")
        unit = unit_of[base]
        paths[instance_path(name)] = unit
        local_macros = sum(n for t, n in modules[name][1].items() if MACRO.match(t))
        local_cells = modules[name][0] - local_macros
        cells[unit] += times * local_cells
        flops[unit] += times * sum(n for t, n in modules[name][1].items() if FLOP.match(t))
        macros[unit] += times * local_macros
        module_rows[base][0] += times
        module_rows[base][1] += times * local_cells

    counted = sum(cells.values()) + sum(macros.values())
    if counted != total:
        fail(f"units add up to {counted} cells against the report's total of {total}")
    top_flops = sum(n for t, n in modules[tops[0]][1].items() if FLOP.match(t))
    return cells, flops, macros, module_rows, paths, top_flops


def plain_table(cells, flops, macros, module_rows, total, flat):
    print(f"{'Unit':24s} {'Estimate':>9s} {'Measured':>9s} {'Flops':>7s} {'Flat':>7s} {'Share':>6s}"
          "  Modules (instances)")
    standard = total - sum(macros.values())
    for unit, names, estimate in UNITS:
        listed = ", ".join(f"{n} ({module_rows[n][0]})" for n in names if module_rows[n][0])
        shown = f"{estimate:,}" if estimate else "-"
        flat_shown = f"{flat[unit]:,}" if flat else "-"
        print(f"{unit:24s} {shown:>9s} {cells[unit]:>9,d} {flops[unit]:>7,d} {flat_shown:>7s} "
              f"{100 * cells[unit] / standard:5.1f}%  {listed}")
    estimates = sum(e for _u, _n, e in UNITS if e)
    flat_total = f"{sum(flat.values()):,}" if flat else "-"
    print(f"{'Total standard cells':24s} {estimates:>9,d} {standard:>9,d} {sum(flops.values()):>7,d} "
          f"{flat_total:>7s}")
    print(f"{'Macros':24s} {'':>9s} {sum(macros.values()):>9,d}")
    print(f"{'Cells in the report':24s} {'':>9s} {total:>9,d}")
    print()
    print(f"{'Module':18s} {'Instances':>9s} {'Cells':>9s}")
    for unit, names, _estimate in UNITS:
        for name in names:
            count, local = module_rows[name]
            if count:
                print(f"{name:18s} {count:>9d} {local:>9,d}")


def rst_table(cells, flops, macros, module_rows, total, flat):
    standard = total - sum(macros.values())
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Unit")
    print("     - Modules (cells over all instances)")
    print("     - Planned cells")
    print("     - Measured cells")
    print("     - Flops")
    if flat:
        print("     - Flops, flat")
    for unit, names, estimate in UNITS:
        listed = []
        for name in names:
            count, local = module_rows[name]
            if not count:
                continue
            times = f" x {count}" if count > 1 else ""
            listed.append(f"``{name}``{times} ({local:,})")
        print(f"   * - {unit}")
        print(f"     - {', '.join(listed)}")
        print(f"     - {estimate:,}" if estimate else "     -")
        print(f"     - {cells[unit]:,}")
        print(f"     - {flops[unit]:,}")
        if flat:
            print(f"     - {flat[unit]:,}")
    estimates = sum(e for _u, _n, e in UNITS if e)
    print("   * - Total")
    print(f"     - {sum(macros.values())} macros, not counted")
    print(f"     - {estimates:,}")
    print(f"     - {standard:,}")
    print(f"     - {sum(flops.values()):,}")
    if flat:
        print(f"     - {sum(flat.values()):,}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("stat", help="synth_stat.txt of a hierarchical synthesis")
    parser.add_argument("--flat", help="flat netlist whose flops are counted per unit as well")
    parser.add_argument("--rst", action="store_true", help="print the specification's list-table")
    args = parser.parse_args()

    print(f"unit_cells: reading {args.stat}", file=sys.stderr, flush=True)
    try:
        modules, total = parse(args.stat)
    except OSError as error:
        fail(str(error))
    print(f"unit_cells: {len(modules)} modules, {total} cells in the report", file=sys.stderr, flush=True)
    cells, flops, macros, module_rows, paths, top_flops = roll_up(modules, total)
    flat = {}
    if args.flat:
        print(f"unit_cells: reading {args.flat}", file=sys.stderr, flush=True)
        flat = flat_flops(args.flat, paths, top_flops)
    if args.rst:
        rst_table(cells, flops, macros, module_rows, total, flat)
    else:
        plain_table(cells, flops, macros, module_rows, total, flat)


if __name__ == "__main__":
    main()
