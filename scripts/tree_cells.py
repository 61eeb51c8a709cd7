#!/usr/bin/env python3
# Clock tree cells from the kit's Liberty

import argparse
import gzip
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
OUTPUT = ROOT / "runs" / "tree-cells.rst"

BUFFERS = ["BUFx2", "BUFx3", "BUFx4", "BUFx4f", "BUFx5", "BUFx6f", "BUFx8", "BUFx10",
           "BUFx12", "BUFx12f", "BUFx16f", "BUFx24"]
GATES = ["ICGx1", "ICGx2", "ICGx2p67DC", "ICGx3", "ICGx4", "ICGx4DC", "ICGx5", "ICGx5p33DC",
         "ICGx6p67DC", "ICGx8DC"]
VTS = [("SLVT", "SL"), ("LVT", "L"), ("RVT", "R")]
CORNERS = {"SS": "0.63 V, 100 C", "TT": "0.70 V, 25 C"}
FILES = {"INVBUF": "asap7sc7p5t_INVBUF_{vt}_{corner}_nldm_220122.lib.gz",
         "SEQ": "asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib"}
EDGE = 40.0
LOADS = [10.0, 20.0, 30.0, 40.0]
OPEN = {"ENA": True, "SE": False}
CLOSED = {"ENA": False, "SE": False}

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups
                if group.kind == kind and (name is None or (group.args and group.args[0] == name))]

    def one(self, kind, name=None):
        found = self.find(kind, name)
        if len(found) != 1:
            raise LibertyError(f"expected one {kind} {name or ''} in {self.kind} {self.args}, found {len(found)}")
        return found[0]


def unquote(text):
    return text[1:-1] if text.startswith('"') else text


def parse_liberty(path):
    """Groups and attributes of a Liberty file, as a tree of Group."""
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as file:
        text = file.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise LibertyError(f"{path}: unexpected end of file")
        position += 1
        return tokens[position - 1]

    def arguments():
        values = []
        while True:
            token = take()
            if token == ")":
                return values
            if token != ",":
                values.append(unquote(token))

    def body(group):
        while True:
            name = take()
            if name == "}":
                return group
            token = take()
            if token == ":":
                value = take()
                while tokens[position] not in (";", "}") and not tokens[position + 1] in (":", "("):
                    value += " " + take()
                if tokens[position] == ";":
                    take()
                group.attributes[name] = unquote(value)
            elif token == "(":
                values = arguments()
                token = take()
                if token == "{":
                    group.groups.append(body(Group(name, values)))
                elif token == ";":
                    group.attributes.setdefault(name, values)
                else:
                    raise LibertyError(f"{path}: unexpected '{token}' after {name} (...)")
            else:
                raise LibertyError(f"{path}: unexpected '{token}' after {name}")

    if take() != "library":
        raise LibertyError(f"{path}: no library group")
    name = arguments()
    if take() != "{":
        raise LibertyError(f"{path}: no library body")
    return body(Group("library", name))


def numbers(values):
    return [float(item) for value in values for item in value.split(",") if item.strip()]


class Table:
    """A Liberty lookup table in the axes input transition and output load."""

    def __init__(self, group, templates):
        name = group.args[0] if group.args else "scalar"
        values = numbers(group.attributes["values"])
        if name == "scalar":
            if len(values) != 1:
                raise LibertyError(f"table {group.kind}: {len(values)} values in a scalar")
            self.slews, self.loads, self.values = [0.0], [0.0], [values]
            return
        if name not in templates:
            raise LibertyError(f"table {group.kind}: no template {name}")
        template = templates[name]
        axes = {}
        for index in ("1", "2"):
            variable = template.attributes.get(f"variable_{index}")
            points = group.attributes.get(f"index_{index}", template.attributes.get(f"index_{index}"))
            if variable is None:
                continue
            axes[variable] = numbers(points)
        slew_names = ("input_net_transition", "input_transition_time")
        load_names = ("total_output_net_capacitance",)
        slew = [name for name in axes if name in slew_names]
        load = [name for name in axes if name in load_names]
        if len(slew) != 1 or len(axes) != len(slew) + len(load):
            raise LibertyError(f"table {group.kind} {group.args}: axes {list(axes)} not understood")
        self.slews = axes[slew[0]]
        self.loads = axes[load[0]] if load else [0.0]
        rows = len(self.slews)
        columns = len(self.loads)
        first = template.attributes["variable_1"]
        if len(values) != rows * columns:
            raise LibertyError(f"table {group.kind} {group.args}: {len(values)} values for {rows} x {columns}")
        if first in slew_names:
            self.values = [values[row * columns:(row + 1) * columns] for row in range(rows)]
        else:
            self.values = [[values[column * rows + row] for column in range(columns)] for row in range(rows)]

    def __call__(self, slew, load):
        def bracket(axis, point):
            if len(axis) == 1:
                return 0, 0, 0.0
            low = max(0, min(len(axis) - 2, sum(1 for value in axis if value <= point) - 1))
            return low, low + 1, (point - axis[low]) / (axis[low + 1] - axis[low])

        row_low, row_high, row_part = bracket(self.slews, slew)
        column_low, column_high, column_part = bracket(self.loads, load)

        def row(index):
            line = self.values[index]
            return line[column_low] + (line[column_high] - line[column_low]) * column_part

        return row(row_low) + (row(row_high) - row(row_low)) * row_part


def condition(expression, state):
    """Value of a Liberty when expression in a pin state."""
    if expression is None:
        return True
    python = expression.replace("!", " not ").replace("*", " and ").replace("&", " and ")
    python = python.replace("+", " or ").replace("|", " or ")
    names = set(re.findall(r"[A-Za-z_]\w*", python)) - {"not", "and", "or"}
    missing = names - set(state)
    if missing:
        raise LibertyError(f"when '{expression}' names {sorted(missing)}, not in the state")
    return bool(eval(python, {"__builtins__": {}}, dict(state)))


class Library:
    def __init__(self, path):
        self.path = path
        self.root = parse_liberty(path)
        self.templates = {group.args[0]: group for group in self.root.groups
                          if group.kind in ("lu_table_template", "power_lut_template") and group.args}
        self.cells = {group.args[0]: group for group in self.root.find("cell")}
        for key, unit in (("time_unit", "1ps"), ("capacitive_load_unit", ["1", "ff"]),
                          ("leakage_power_unit", "1pW")):
            value = self.root.attributes.get(key)
            if value != unit:
                raise LibertyError(f"{path}: {key} is {value}, expected {unit}")

    def cell(self, name):
        if name not in self.cells:
            raise LibertyError(f"{self.path.name}: no cell {name}")
        return self.cells[name]

    def table(self, group, kind):
        found = group.find(kind)
        if not found:
            return None
        if len(found) != 1:
            raise LibertyError(f"{group.kind}: {len(found)} tables {kind}")
        return Table(found[0], self.templates)


def input_capacitance(cell, pin):
    return float(cell.one("pin", pin).attributes["capacitance"])


def leakage(cell):
    """The cell's leakage without a state condition, summed over its supply pins (pW)."""
    values = [float(group.attributes["value"]) for group in cell.find("leakage_power")
              if "when" not in group.attributes]
    if not values:
        raise LibertyError(f"cell {cell.args[0]}: no unconditional leakage_power")
    return sum(values)


def arc(library, cell, output, related, state):
    """Delay and transition tables of the arc from related to output that hold in a state.

    A table given under a when condition that holds is taken before one given
    without a condition.
    """
    chosen = {}
    for timing in cell.one("pin", output).find("timing"):
        if unquote(timing.attributes.get("related_pin", "")) != related:
            continue
        if timing.attributes.get("timing_type", "combinational") not in (
                "combinational", "combinational_rise", "combinational_fall"):
            continue
        when = timing.attributes.get("when")
        if not condition(when, state):
            continue
        for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
            table = library.table(timing, kind)
            if table is None:
                continue
            rank = 1 if when else 0
            if kind not in chosen or rank > chosen[kind][0]:
                chosen[kind] = (rank, table)
    missing = {"cell_rise", "cell_fall", "rise_transition", "fall_transition"} - set(chosen)
    if missing:
        raise LibertyError(f"cell {cell.args[0]}: no {sorted(missing)} from {related} to {output}")
    return {kind: table for kind, (rank, table) in chosen.items()}


def internal_energy(library, cell, pin, related, state, slew, load):
    """Internal energy (fJ) per transition of the pin, the mean of its rise and
    fall tables, summed over the supply pins, from the groups that hold in a state."""
    total = 0.0
    groups = 0
    for power in cell.one("pin", pin).find("internal_power"):
        if unquote(power.attributes.get("related_pin", "")) != related:
            continue
        if not condition(power.attributes.get("when"), state):
            continue
        rise = library.table(power, "rise_power")
        fall = library.table(power, "fall_power")
        if rise is None or fall is None:
            raise LibertyError(f"cell {cell.args[0]}: pin {pin} internal power without rise and fall")
        total += (rise(slew, load) + fall(slew, load)) / 2
        groups += 1
    return total, groups


def buffer_row(slow, typical, name):
    row = {"cell": name, "cap": (input_capacitance(slow.cell(name), "A"), input_capacitance(typical.cell(name), "A"))}
    state = {"A": True, "Y": True}
    slow_arc = arc(slow, slow.cell(name), "Y", "A", state)
    for load in LOADS:
        delay = max(slow_arc["cell_rise"](EDGE, load), slow_arc["cell_fall"](EDGE, load))
        edge = max(slow_arc["rise_transition"](EDGE, load), slow_arc["fall_transition"](EDGE, load))
        energy, groups = internal_energy(typical, typical.cell(name), "Y", "A", state, EDGE, load)
        if groups == 0:
            raise LibertyError(f"cell {name}: no internal power on Y")
        row[load] = (delay, edge, energy)
    row["leakage"] = leakage(typical.cell(name))
    return row


def gate_row(slow, typical, name):
    row = {"cell": name, "cap": (input_capacitance(slow.cell(name), "CLK"), input_capacitance(typical.cell(name), "CLK"))}
    slow_arc = arc(slow, slow.cell(name), "GCLK", "CLK", OPEN)
    cell = typical.cell(name)
    for load in LOADS:
        delay = max(slow_arc["cell_rise"](EDGE, load), slow_arc["cell_fall"](EDGE, load))
        edge = max(slow_arc["rise_transition"](EDGE, load), slow_arc["fall_transition"](EDGE, load))
        energy, groups = internal_energy(typical, cell, "GCLK", "CLK", OPEN, EDGE, load)
        if groups == 0:
            raise LibertyError(f"cell {name}: no internal power from CLK to GCLK with ENA high")
        row[load] = (delay, edge, energy)

    # The clock pin's own energy per clock transition, open (GCLK low at the
    # rising edge) and closed
    row["clk_open"], groups_open = internal_energy(typical, cell, "CLK", "", dict(OPEN, GCLK=False), EDGE, 0.0)
    row["clk_closed"], groups_closed = internal_energy(typical, cell, "CLK", "", dict(CLOSED, GCLK=False), EDGE, 0.0)
    if groups_open == 0:
        raise LibertyError(f"cell {name}: no internal power of CLK with ENA high")
    row["closed_given"] = groups_closed > 0
    row["leakage"] = leakage(cell)
    return row


VT_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
EDGE_AIM = 43.0


def split_name(name):
    base, suffix = name.rsplit("_ASAP7_75t_", 1)
    return base, VT_NAMES[suffix]


def simple_table(header, rows):
    """A reStructuredText simple table, one line per row."""
    widths = [max(len(str(cells[index])) for cells in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return [rule, line(header), rule] + [line(cells) for cells in rows] + [rule, ""]


def timing_table(rows, pin):
    header = ["Cell", "Vt", f"{pin}, SS / TT (fF)"] + [f"{load:.0f} fF" for load in LOADS]
    body = []
    for row in rows:
        base, vt = split_name(row["cell"])
        body.append([base, vt, f"{row['cap'][0]:.2f} / {row['cap'][1]:.2f}"]
                    + [f"{row[load][0]:.1f} / {row[load][1]:.1f}" for load in LOADS])
    return simple_table(header, body)


def energy_table(rows, gate):
    header = ["Cell", "Vt"] + [f"{load:.0f} fF" for load in LOADS]
    if gate:
        header += ["CLK, open", "CLK, closed"]
    header += ["Leakage (nW)"]
    body = []
    for row in rows:
        base, vt = split_name(row["cell"])
        cells = [base, vt] + [f"{row[load][2]:.2f}" for load in LOADS]
        if gate:
            cells += [f"{row['clk_open']:.2f}",
                      f"{row['clk_closed']:.2f}" if row["closed_given"] else "not given"]
        cells.append(f"{row['leakage'] / 1000:.2f}")
        body.append(cells)
    return simple_table(header, body)


DELAY_BOUNDS = [30.0, 35.0, 40.0, 45.0, 50.0, 60.0]
OPEN_SHARE = 0.1


def buffer_energy(row, load):
    """Internal energy per output transition (fJ)."""
    return row[load][2]


def gate_energy(row, load):
    """Internal energy per clock cycle (fJ) of a gate open in one cycle of ten:
    two CLK transitions, each with the open or the closed energy of the clock
    pin, and while open the arc's energy per GCLK transition."""
    if not row["closed_given"]:
        raise LibertyError(f"cell {row['cell']}: no energy of CLK with the gate closed")
    return 2 * (OPEN_SHARE * (row[load][2] + row["clk_open"]) + (1 - OPEN_SHARE) * row["clk_closed"])


def cheapest(rows, vt, load, bound, energy):
    """The cell of one Vt with the least energy among those within a delay bound
    and the edge aim at a load."""
    usable = [row for row in rows if split_name(row["cell"])[1] == vt
              and row[load][0] <= bound and row[load][1] <= EDGE_AIM]
    if not usable:
        return None
    return min(usable, key=lambda row: (energy(row, load), row["leakage"]))


def delay_table(rows, load, energy):
    header = ["Delay at SS at most (ps)", "SLVT", "LVT", "RVT"]
    body = []
    for bound in DELAY_BOUNDS:
        cells = [f"{bound:.0f}"]
        for vt in ("SLVT", "LVT", "RVT"):
            row = cheapest(rows, vt, load, bound, energy)
            if row is None:
                cells.append("none")
            else:
                cells.append(f"{split_name(row['cell'])[0]}: {energy(row, load):.2f} fJ, {row['leakage'] / 1000:.2f} nW")
        body.append(cells)
    return simple_table(header, body)


def vt_ratios(rows):
    """Mean ratios of LVT and RVT to SLVT over the cells, at 20 fF."""
    ratios = {vt: {"delay": [], "energy": [], "leakage": []} for vt in ("LVT", "RVT")}
    by_name = {row["cell"]: row for row in rows}
    for row in rows:
        base, vt = split_name(row["cell"])
        if vt != "SLVT":
            continue
        for suffix, other in (("L", "LVT"), ("R", "RVT")):
            twin = by_name[f"{base}_ASAP7_75t_{suffix}"]
            ratios[other]["delay"].append(twin[20.0][0] / row[20.0][0])
            ratios[other]["energy"].append(twin[20.0][2] / row[20.0][2])
            ratios[other]["leakage"].append(twin["leakage"] / row["leakage"])
    return {vt: {key: sum(values) / len(values) for key, values in table.items()}
            for vt, table in ratios.items()}


def write_document(path, buffers, gates, command):
    lines = []

    def add(text=""):
        lines.extend(text.split("\n"))

    add(".. Generated by scripts/tree_cells.py from the installed ASAP7 Liberty; do not edit.")
    add(f".. Command: {command}")
    add("")
    add("Clock tree cells in the kit's Liberty")
    add("=====================================")
    add("")
    add("These tables give the buffers and clock gates that a clock tree of the")
    add("block can use, read from the installed kit's NLDM Liberty: the flow's slow")
    add("corner (SS, 0.63 V, 100 C) for timing and the power corner (TT, 0.70 V,")
    add("25 C) for energy and leakage, in the SLVT, LVT and RVT flavours. The")
    add("files are the INVBUF (220122) and SEQ (220123) libraries of each Vt.")
    add("")
    add("Every figure is taken at a 40 ps input edge. Delay and output edge are the")
    add("slower of the rising and falling output, interpolated in the tables as the")
    add("timer does. The energy is the internal energy per output transition, the")
    add("mean of the rise and fall tables summed over the VDD and VSS groups, as")
    add("OpenSTA counts it for power. The switching energy of the load itself")
    add("(C V squared per rising edge) is not in it. Leakage is the cell's value")
    add("without a state condition. The input capacitance is that of the clock")
    add("input, at SS and at TT.")
    add("")
    add("For a clock gate the arc is CLK to GCLK with ENA high and SE low. The")
    add("Liberty also gives the clock pin's own energy per CLK transition, under a")
    add("condition on ENA, SE and GCLK: the column CLK, open is that energy with")
    add("ENA high and GCLK low, and CLK, closed with ENA and SE low. A closed gate")
    add("therefore still costs its CLK, closed energy on every edge of its input,")
    add("and its input capacitance is switched by the level above it.")
    add("")
    add("Buffers")
    add("-------")
    add("")
    add("Delay / output edge at SS (ps) at the loads given:")
    add("")
    lines.extend(timing_table(buffers, "A"))
    add("Internal energy per output transition at TT (fJ) at the same loads, and")
    add("leakage at TT:")
    add("")
    lines.extend(energy_table(buffers, False))
    add("Clock gates")
    add("-----------")
    add("")
    add("Delay / output edge at SS (ps) at the loads given, CLK to GCLK with ENA high:")
    add("")
    lines.extend(timing_table(gates, "CLK"))
    add("Internal energy at TT (fJ): per GCLK transition at the loads given, and")
    add("the clock pin's own energy per CLK transition, open and closed; leakage at TT:")
    add("")
    lines.extend(energy_table(gates, True))

    ratios = vt_ratios(buffers + gates)
    add("Vt for a given delay")
    add("--------------------")
    add("")
    add("Over every cell of both tables, at 20 fF, the LVT cell takes on average")
    add(f"{ratios['LVT']['delay']:.2f} times the delay of its SLVT twin at SS, "
        f"{ratios['LVT']['energy']:.2f} times its internal")
    add(f"energy and {ratios['LVT']['leakage']:.3f} times its leakage at TT; "
        f"the RVT cell {ratios['RVT']['delay']:.2f}, {ratios['RVT']['energy']:.2f} and")
    add(f"{ratios['RVT']['leakage']:.4f} times. A given delay is therefore bought with a smaller SLVT")
    add("cell or a larger LVT or RVT one. The tables below compare the three at")
    add("equal delay: for each bound on the delay at SS, the cell of each Vt with")
    add("the least internal energy at TT among those within the bound and within the")
    add(f"tree's aim of {EDGE_AIM:.0f} ps for the output edge at SS, with its energy and its")
    add("leakage. For a buffer the energy is per output transition. A gate is")
    add(f"judged by its energy per clock cycle when it is open in {OPEN_SHARE:.0%} of the cycles,")
    add("about the mean of the block's gated registers: two CLK transitions at the")
    add("clock pin's open or closed energy, and while open two GCLK transitions at")
    add("the arc's energy. Buffers and gates are listed apart, since a gate cannot")
    add("be replaced by a buffer. No gate keeps its edge within the aim at 40 fF.")
    add("")
    for label, rows, energy, loads in (("Buffers", buffers, buffer_energy, (20.0, 30.0, 40.0)),
                                       ("Clock gates", gates, gate_energy, (20.0, 30.0))):
        for load in loads:
            add(f"{label} at {load:.0f} fF:")
            add("")
            lines.extend(delay_table(rows, load, energy))
    path.write_text("\n".join(lines).rstrip("\n") + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--libraries", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM")
    parser.add_argument("--output", type=Path, default=OUTPUT)
    arguments = parser.parse_args()

    libraries = {}
    for corner in CORNERS:
        for vt, suffix in VTS:
            for family, pattern in FILES.items():
                path = arguments.libraries / pattern.format(vt=vt, corner=corner)
                if not path.is_file():
                    raise LibertyError(f"{path} is missing")
                print(f"tree_cells: reading {path.name}", flush=True)
                libraries[(corner, suffix, family)] = Library(path)

    buffers = []
    gates = []
    for base in BUFFERS:
        for vt, suffix in VTS:
            name = f"{base}_ASAP7_75t_{suffix}"
            buffers.append(buffer_row(libraries[("SS", suffix, "INVBUF")], libraries[("TT", suffix, "INVBUF")], name))
    for base in GATES:
        for vt, suffix in VTS:
            name = f"{base}_ASAP7_75t_{suffix}"
            gates.append(gate_row(libraries[("SS", suffix, "SEQ")], libraries[("TT", suffix, "SEQ")], name))
    print(f"tree_cells: {len(buffers)} buffers and {len(gates)} clock gates", flush=True)
    command = "python3 scripts/tree_cells.py (make tree-cells)" if arguments.output == OUTPUT else \
        f"python3 scripts/tree_cells.py --output {arguments.output}"
    write_document(arguments.output, buffers, gates, command)
    print(f"PASS tree_cells: wrote {arguments.output}")


if __name__ == "__main__":
    try:
        main()
    except LibertyError as error:
        print(f"FAIL tree_cells: {error}")
        sys.exit(1)
