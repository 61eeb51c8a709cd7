#!/usr/bin/env python3
"""Floorplan and scan check of a placed Leda-SIC database."""

import argparse
import os
import re
import subprocess
import sys

# Macro row from west to east, with each macro's orientation
MACRO_ROW = [
    ("grid_y0", "fakeram7_256x256", "MY"),
    ("grid_h0", "fakeram7_256x256", "R0"),
    ("grid_y1", "fakeram7_256x256", "MY"),
    ("grid_h1", "fakeram7_256x256", "R0"),
    ("rm_buffer", "fakeram_256x128", "MY"),
    ("cb_nat", "fakeram7_256x32", "R0"),
    ("cb_int", "fakeram7_256x32", "R0"),
]
CHANNEL_UM = (15.0, 30.0)
UTILIZATION_PCT = 52.0
DIE_ASPECT = (1.386, 1.414)
SCAN_CHAINS = 9
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
PIN_LAYERS = ["M3", "M5", "M7"]

# Settings that --mutate breaks: signals up to M9, eight chains, a 1.3 aspect
BROKEN_SETTINGS = {"MAX_ROUTING_LAYER": "M9", "LEDA_SCAN_CHAINS": "8", "LEDA_DIE_ASPECT": "1.3"}


def bits(name, width):
    return [f"{name}[{i}]" for i in range(width)]


SOUTH_PINS = (
    bits("grid_data", 128) + ["grid_valid", "grid_last", "grid_ready"]
    + bits("chan_data", 128) + ["chan_valid", "chan_last", "chan_ready"]
    + bits("dec_data", 64) + ["dec_valid", "dec_last", "dec_ready"]
    + bits("llr_data", 72) + ["llr_valid", "llr_last", "llr_ready"]
)
NORTH_PINS = (
    bits("reg_wdata", 32) + bits("reg_addr", 8) + ["reg_write", "reg_req"]
    + ["reg_ack"] + bits("reg_rdata", 32)
    + ["clk", "rst_n", "cfg_clk", "cfg_rst_n"]
    + ["scan_en"] + bits("scan_in", 9) + bits("scan_out", 9)
)


class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def verdict(self, ok, item, detail=""):
        print(f"{'PASS' if ok else 'FAIL'} {item} {detail}".rstrip(), flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        return ok


def read_settings(path):
    """Plain assignments of a make file: NAME = value, ?=, := and export."""
    settings = {}
    with open(path) as stream:
        for line in stream:
            line = line.split("#", 1)[0].strip()
            match = re.match(r"^(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*)$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


def check_settings(check, settings):
    print("Checking the flow settings", flush=True)
    for name in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        value = settings.get(name, "")
        check.verdict(value in SIGNAL_LAYERS, f"settings/{name}", value or "missing")
    check.verdict(settings.get("LEDA_UTILIZATION") == f"{UTILIZATION_PCT:g}",
                  "settings/LEDA_UTILIZATION", settings.get("LEDA_UTILIZATION", "missing"))
    try:
        aspect = float(settings.get("LEDA_DIE_ASPECT", "nan"))
    except ValueError:
        aspect = float("nan")
    check.verdict(DIE_ASPECT[0] <= aspect <= DIE_ASPECT[1], "settings/LEDA_DIE_ASPECT", str(aspect))
    check.verdict(settings.get("LEDA_SCAN_CHAINS") == str(SCAN_CHAINS),
                  "settings/LEDA_SCAN_CHAINS", settings.get("LEDA_SCAN_CHAINS", "missing"))
    for name in ("MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"):
        try:
            halo = float(settings.get(name, "nan"))
        except ValueError:
            halo = float("nan")
        check.verdict(halo >= 1.0, f"settings/{name}", str(halo))


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def area_um2(block, master):
    return um(block, master.getWidth()) * um(block, master.getHeight())


def find_macro(block, word, master):
    pattern = re.compile(rf"(^|[./]){re.escape(word)}([./]|$)")
    found = [inst for inst in block.getInsts()
             if inst.getMaster().getName() == master and pattern.search(inst.getName())]
    return found[0] if len(found) == 1 else None


def check_outline(check, block, synth_block):
    print("Checking the outline and utilization", flush=True)
    die = block.getDieArea()
    core = block.getCoreArea()
    aspect = die.dx() / die.dy()
    check.verdict(DIE_ASPECT[0] <= aspect <= DIE_ASPECT[1], "outline/die_aspect",
                  f"{um(block, die.dx()):.3f} x {um(block, die.dy()):.3f} um, {aspect:.4f}")
    core_area = um(block, core.dx()) * um(block, core.dy())
    macro_area = sum(area_um2(block, inst.getMaster()) for inst in synth_block.getInsts()
                     if inst.getMaster().isBlock())
    cell_area = sum(area_um2(block, inst.getMaster()) for inst in synth_block.getInsts()
                    if not inst.getMaster().isBlock())
    utilization = 100.0 * (cell_area + macro_area) / core_area
    check.verdict(abs(utilization - UTILIZATION_PCT) <= 1.0, "outline/utilization_at_floorplan",
                  f"{utilization:.2f}% ({cell_area:.0f} um2 cells, {macro_area:.0f} um2 macros, "
                  f"{core_area:.0f} um2 core)")
    placed = sum(area_um2(block, inst.getMaster()) for inst in block.getInsts())
    print(f"  placed utilization {100.0 * placed / core_area:.2f}%", flush=True)


def check_macros(check, block, settings, legal):
    print("Checking the macro row", flush=True)
    core = block.getCoreArea()
    macros = {}
    for name, master, orient in MACRO_ROW:
        inst = find_macro(block, name, master)
        if not check.verdict(inst is not None, f"macro/{name}/found", master):
            continue
        macros[name] = inst
        check.verdict(inst.getOrient() == orient, f"macro/{name}/orientation",
                      f"{inst.getOrient()}, wanted {orient}")
        check.verdict(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
                      f"macro/{name}/fixed", inst.getPlacementStatus())
    if len(macros) != len(MACRO_ROW):
        return None

    # The row stands against the north core edge, with cb_int four rows under
    # cb_nat, within one M4 pitch, since place_macro puts its pins on tracks
    row_height = block.getRows()[0].getSite().getHeight()
    m4_pitch = block.getDataBase().getTech().findLayer("M4").getPitch()
    for name, inst in macros.items():
        top = inst.getBBox().yMax()
        if name == "cb_int":
            gap = macros["cb_nat"].getBBox().yMin() - top
            check.verdict(abs(gap - 4 * row_height) <= m4_pitch, "macro/cb_int/stacked",
                          f"top {um(block, top):.3f} um, cb_nat's foot "
                          f"{um(block, macros['cb_nat'].getBBox().yMin()):.3f} um")
        else:
            check.verdict(top == core.yMax(), f"macro/{name}/north",
                          f"top {um(block, top):.3f} um, core {um(block, core.yMax()):.3f} um")
    west_to_east = [name for name, _, _ in MACRO_ROW if name != "cb_int"]
    lefts = [macros[name].getBBox().xMin() for name in west_to_east]
    check.verdict(lefts == sorted(lefts), "macro/order", " ".join(west_to_east))
    check.verdict(macros["grid_y0"].getBBox().xMin() == core.xMin(), "macro/grid_y0/west")
    check.verdict(macros["cb_nat"].getBBox().xMax() == core.xMax(), "macro/cb_nat/east")
    check.verdict(macros["cb_int"].getBBox().xMin() == macros["cb_nat"].getBBox().xMin(),
                  "macro/cb_int/under_cb_nat")

    # Each pair faces a channel, and the middle gap holds the north pins
    spaces = {
        "channel_grid_0": ("grid_y0", "grid_h0"),
        "gap": ("grid_h0", "grid_y1"),
        "channel_grid_1": ("grid_y1", "grid_h1"),
        "channel_cb": ("rm_buffer", "cb_nat"),
    }
    for space, (west, east) in spaces.items():
        width = um(block, macros[east].getBBox().xMin() - macros[west].getBBox().xMax())
        check.verdict(CHANNEL_UM[0] <= width <= CHANNEL_UM[1], f"macro/{space}", f"{width:.3f} um")
    check.verdict(macros["rm_buffer"].getBBox().xMin() >= macros["grid_h1"].getBBox().xMax(),
                  "macro/grid_h1_rm_buffer", "no overlap")

    # Legal: inside the core, on the manufacturing grid, no overlap, pins on M4 tracks
    grid = block.getDataBase().getTech().getManufacturingGrid()
    track_grid = block.findTrackGrid(block.getDataBase().getTech().findLayer("M4"))
    tracks = set(track_grid.getGridY())
    insts = list(macros.values())
    for name, inst in macros.items():
        box = inst.getBBox()
        inside = (box.xMin() >= core.xMin() and box.yMin() >= core.yMin()
                  and box.xMax() <= core.xMax() and box.yMax() <= core.yMax())
        check.verdict(inside, f"macro/{name}/inside_core")
        x, y = inst.getOrigin()
        check.verdict(x % grid == 0 and y % grid == 0, f"macro/{name}/manufacturing_grid", f"{x} {y}")
        overlaps = [other.getName() for other in insts if other is not inst and
                    min(box.xMax(), other.getBBox().xMax()) > max(box.xMin(), other.getBBox().xMin()) and
                    min(box.yMax(), other.getBBox().yMax()) > max(box.yMin(), other.getBBox().yMin())]
        check.verdict(not overlaps, f"macro/{name}/overlap", " ".join(overlaps))
        off_track = 0
        for iterm in inst.getITerms():
            if iterm.getSigType() != "SIGNAL":
                continue
            pin = iterm.getBBox()
            if (pin.yMin() + pin.yMax()) // 2 not in tracks:
                off_track += 1
        check.verdict(off_track == 0, f"macro/{name}/pins_on_tracks", f"{off_track} off track")

    # Keep-outs: no row within the halo, and no placed cell in it once legal
    halo_x = round(float(settings.get("MACRO_ROWS_HALO_X", "0")) * block.getDbUnitsPerMicron())
    halo_y = round(float(settings.get("MACRO_ROWS_HALO_Y", "0")) * block.getDbUnitsPerMicron())
    zones = [(b.xMin() - halo_x, b.yMin() - halo_y, b.xMax() + halo_x, b.yMax() + halo_y)
             for b in (inst.getBBox() for inst in insts)]

    def intrudes(box):
        return any(min(box.xMax(), z[2]) > max(box.xMin(), z[0]) and
                   min(box.yMax(), z[3]) > max(box.yMin(), z[1]) for z in zones)

    rows = [row.getName() for row in block.getRows() if intrudes(row.getBBox())]
    check.verdict(not rows, "keepout/rows", f"{len(rows)} rows inside a macro halo")
    if legal:
        cells = [inst.getName() for inst in block.getInsts()
                 if not inst.getMaster().isBlock() and inst.isPlaced() and intrudes(inst.getBBox())]
        check.verdict(not cells, "keepout/cells", f"{len(cells)} cells inside a macro halo")
    return macros


def pin_place(block, name):
    bterm = block.findBTerm(name)
    if bterm is None:
        return None
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            return (box.getTechLayer().getName(), (box.xMin() + box.xMax()) // 2,
                    (box.yMin() + box.yMax()) // 2, box)
    return None


def check_pins(check, block, macros):
    print("Checking the pins", flush=True)
    die = block.getDieArea()
    expected = set(SOUTH_PINS) | set(NORTH_PINS)
    ports = {bterm.getName() for bterm in block.getBTerms()
             if bterm.getSigType() not in ("POWER", "GROUND")}
    check.verdict(ports == expected, "pins/set",
                  f"missing {sorted(expected - ports)[:5]} extra {sorted(ports - expected)[:5]}")
    for edge, names, y_edge in (("south", SOUTH_PINS, die.yMin()), ("north", NORTH_PINS, die.yMax())):
        places = [pin_place(block, name) for name in names]
        unplaced = [name for name, place in zip(names, places) if place is None]
        if not check.verdict(not unplaced, f"pins/{edge}/placed", " ".join(unplaced[:5])):
            continue
        layers = {place[0] for place in places}
        check.verdict(layers <= set(PIN_LAYERS), f"pins/{edge}/layers", " ".join(sorted(layers)))
        on_edge = [name for name, place in zip(names, places)
                   if place[3].yMin() > y_edge or place[3].yMax() < y_edge]
        check.verdict(not on_edge, f"pins/{edge}/edge", " ".join(on_edge[:5]))
        if edge == "south":
            xs = [place[1] for place in places]
            check.verdict(all(a < b for a, b in zip(xs, xs[1:])), "pins/south/order",
                          "grid, chan, dec, llr; LSB first, handshake east of the MSB")
        elif macros:
            low = macros["grid_h0"].getBBox().xMax()
            high = macros["grid_y1"].getBBox().xMin()
            outside = [name for name, place in zip(names, places) if not low <= place[1] <= high]
            check.verdict(not outside, "pins/north/gap",
                          f"{len(outside)} outside {um(block, low):.3f} to {um(block, high):.3f} um")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def source_net(net):
    """The net that feeds a net, traced back through buffers and inverters."""
    while net is not None:
        source = driver(net)
        if source is None:
            return net
        inst = source.getInst()
        inputs = [i for i in inst.getITerms() if i.getSigType() == "SIGNAL" and i.isInputSignal()]
        if len(inputs) != 1 or inst.getMaster().getName().startswith(("SDFH", "ICG")):
            return net
        net = inputs[0].getNet()
    return None


def clock_port(iterm):
    net = iterm.getNet()
    for _ in range(32):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        if inst.getMaster().getName().startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
            continue
        inputs = [i for i in inst.getITerms() if i.getSigType() == "SIGNAL" and i.isInputSignal()]
        if len(inputs) != 1:
            return None
        net = inputs[0].getNet()
    return None


def check_chains(check, block):
    print("Checking the scan chains", flush=True)
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    others = [inst.getName() for inst in block.getInsts()
              if inst.getMaster().isSequential() and not inst.getMaster().isBlock()
              and not inst.getMaster().getName().startswith(("SDFH", "ICG"))]
    check.verdict(not others, "scan/all_flops_scan", f"{len(others)} flops without scan")

    # Map each net to the scan flops whose SI it feeds, past buffers
    si_of = {}
    for inst in flops:
        net = source_net(inst.findITerm("SI").getNet())
        if net is not None:
            si_of.setdefault(net.getName(), []).append(inst)

    enable_open = 0
    for inst in flops:
        net = source_net(inst.findITerm("SE").getNet())
        if net is None or not any(bterm.getName() == "scan_en" for bterm in net.getBTerms()):
            enable_open += 1
    check.verdict(enable_open == 0, "scan/enable", f"{enable_open} SE pins not on scan_en")

    seen = set()
    counts = []
    for chain in range(SCAN_CHAINS):
        port_in = block.findBTerm(f"scan_in[{chain}]")
        port_out = block.findBTerm(f"scan_out[{chain}]")
        members = []
        net = port_in.getNet() if port_in else None
        while net is not None and len(members) <= len(flops):
            loads = si_of.get(net.getName(), [])
            if len(loads) != 1:
                break
            flop = loads[0]
            members.append(flop)
            net = flop.findITerm("QN").getNet()
        out_net = source_net(port_out.getNet()) if port_out else None
        closed = bool(members) and out_net is not None and \
            out_net.getName() == members[-1].findITerm("QN").getNet().getName()
        check.verdict(closed, f"scan/chain{chain}/closed",
                      f"{len(members)} flops from scan_in[{chain}] to scan_out[{chain}]")
        clocks = {clock_port(flop.findITerm("CLK")) for flop in members}
        wanted = "cfg_clk" if chain == SCAN_CHAINS - 1 else "clk"
        check.verdict(clocks == {wanted}, f"scan/chain{chain}/clock", " ".join(sorted(map(str, clocks))))
        if members:
            check.verdict("stage1" not in members[-1].getName(), f"scan/chain{chain}/end",
                          members[-1].getName())
        seen.update(flop.getName() for flop in members)
        counts.append(len(members))
    core_counts = counts[:SCAN_CHAINS - 1]
    check.verdict(max(core_counts) - min(core_counts) <= 1, "scan/balance",
                  " ".join(str(count) for count in counts))
    missing = len(flops) - len(seen)
    check.verdict(missing == 0, "scan/coverage", f"{len(seen)} of {len(flops)} flops on a chain")


def check_layers(check, block):
    print("Checking the routing layers", flush=True)
    high = []
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getName() not in SIGNAL_LAYERS and \
                        bterm.getSigType() not in ("POWER", "GROUND"):
                    high.append(bterm.getName())
    check.verdict(not high, "layers/signal_pins", f"{len(high)} signal pins above M7")
    wires = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for shape in swire.getWires():
                if not shape.isVia() and shape.getTechLayer().getName() not in SIGNAL_LAYERS:
                    wires.append(net.getName())
        wire = net.getWire()
        if wire is not None:
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while True:
                opcode = decoder.next()
                if opcode == odb.dbWireDecoder.END_DECODE:
                    break
                layer = decoder.getLayer()
                if layer is not None and layer.getName() not in SIGNAL_LAYERS:
                    wires.append(net.getName())
                    break
    check.verdict(not wires, "layers/signal_wires", f"{len(set(wires))} signal nets above M7")
    for supply in ("VDD", "VSS"):
        net = block.findNet(supply)
        layers = set()
        if net is not None:
            for swire in net.getSWires():
                for shape in swire.getWires():
                    if not shape.isVia():
                        layers.add(shape.getTechLayer().getName())
        check.verdict({"M8", "M9"} <= layers, f"layers/{supply}_mesh", " ".join(sorted(layers)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", required=True, help="ORFS results folder of the run")
    parser.add_argument("--stage", default="3_place", help="database to check, without .odb")
    parser.add_argument("--config", default="flow/config.mk", help="flow settings to hold to the targets")
    parser.add_argument("--mutate", action="store_true",
                        help="break three settings on purpose, to see the check fail")
    args = parser.parse_args()

    settings = read_settings(args.config)
    if args.mutate:
        settings.update(BROKEN_SETTINGS)
        print(f"Checking deliberately broken settings: {BROKEN_SETTINGS}", flush=True)
    check = Checker()
    check_settings(check, settings)

    database = odb.dbDatabase.create()
    odb.read_db(database, os.path.join(args.results, f"{args.stage}.odb"))
    block = database.getChip().getBlock()
    synth_database = odb.dbDatabase.create()
    odb.read_db(synth_database, os.path.join(args.results, "1_synth.odb"))

    check_outline(check, block, synth_database.getChip().getBlock())
    macros = check_macros(check, block, settings, args.stage == "3_place")
    check_pins(check, block, macros)
    check_chains(check, block)
    check_layers(check, block)
    print(f"{check.passed} passed, {check.failed} failed", flush=True)
    return 1 if check.failed else 0


if __name__ == "__main__":
    try:
        import odb
    except ImportError:
        # Run again inside OpenROAD, whose Python has the database module
        command = ["openroad", "-no_splash", "-exit", "-python", os.path.abspath(__file__)] + sys.argv[1:]
        sys.exit(subprocess.run(command).returncode)
    sys.exit(main())
