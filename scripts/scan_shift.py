#!/usr/bin/env python3
# Scan chain trace and shift simulation

import argparse
import re
import sys
from pathlib import Path

from xcheck import ROOT, CheckError, run, write_models

CHAINS = 9
CLOCKS = ["clk"] * 8 + ["cfg_clk"]
MARGIN = 16


def name(text):
    """A net or instance name without escapes."""
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_netlist(path, pin_directions):
    """Instances and net drivers of a flat netlist, with assigns merged."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", "", Path(path).read_text(), flags=re.S)
    instances = {}
    alias = {}
    for statement in text.split(";"):
        statement = re.sub(r"^\s*endmodule\b", "", statement).strip()
        if not statement or re.match(r"(module|input|output|inout|wire|reg)\b", statement):
            continue
        match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
        if match:
            alias[name(match.group(1))] = name(match.group(2))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise CheckError(f"unparsed netlist statement: {statement[:120]}")
        cell, instance = match.group(1), name(match.group(2))
        pins = {pin: name(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3))}
        instances[instance] = (cell, pins)

    def resolve(net):
        seen = 0
        while net in alias and seen < 100:
            net = alias[net]
            seen += 1
        return net

    drivers = {}
    for instance, (cell, pins) in instances.items():
        if cell not in pin_directions:
            raise CheckError(f"no model of cell {cell} ({instance})")
        for pin, net in pins.items():
            pins[pin] = resolve(net)
            if pin_directions[cell].get(pin) == "output":
                drivers[pins[pin]] = (instance, pin)
    return instances, drivers, resolve


def model_pins(models):
    """Pin directions of every cell model."""
    directions = {}
    for path in models:
        for module, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule", path.read_text(), re.S):
            pins = {}
            for direction, names in re.findall(r"\b(input|output)\b\s*(?:reg\s*)?(?:\[[^\]]*\]\s*)?([^;]*);", body):
                for pin in names.split(","):
                    pins[pin.strip()] = direction
            directions[module] = pins
    return directions


def trace(chain, instances, drivers, resolve):
    """Follow scan_out back to scan_in; return the flops from scan_in on and the inversions."""
    net = resolve(f"scan_out[{chain}]")
    flops = []
    inversions = 0
    visited = set()
    while net != f"scan_in[{chain}]":
        if net not in drivers:
            raise CheckError(f"chain {chain}: net {net} has no driver after {len(flops)} flops")
        instance, _ = drivers[net]
        if instance in visited:
            raise CheckError(f"chain {chain}: loop at {instance}")
        visited.add(instance)
        cell, pins = instances[instance]
        if cell.startswith("SDFH"):
            flops.append(instance)
            inversions += 1
            net = pins["SI"]
        elif re.match(r"(BUF|HB)", cell):
            net = pins["A"]
        elif cell.startswith("INV"):
            inversions += 1
            net = pins["A"]
        else:
            raise CheckError(f"chain {chain}: {net} is driven by {cell} {instance}, not a scan flop or buffer")
    return flops[::-1], inversions % 2


def source_port(net, instances, drivers, through):
    """The input port behind a net, through buffers, inverters and clock gates."""
    for _ in range(64):
        if net not in drivers:
            return net
        cell, pins = instances[drivers[net][0]]
        if not re.match(through, cell):
            return f"{cell} {drivers[net][0]}"
        net = pins["CLK"] if cell.startswith("ICG") else pins["A"]
    return "a path of more than 64 cells"


def break_chain(netlist, flop, folder):
    """Copy a netlist with the scan enable of one flop tied low."""
    pattern = rf"((?:\\{re.escape(flop)} |{re.escape(flop)})\s*\([^;]*?\.SE\s*\()\s*[^()]*?\s*\)"
    text, count = re.subn(pattern, r"\g<1>1'b0)", Path(netlist).read_text(), count=1)
    if count != 1:
        raise CheckError(f"cannot find the SE pin of {flop}")
    path = folder / "broken.v"
    path.write_text(text)
    print(f"tied SE of {flop} low in a copy of the netlist: {path}")
    return path


def hold_enables_low(netlist, folder, break_gate):
    """Copy a netlist with the ENA pin of every clock gate tied low, and with
    break_gate, the SE pin of the first gate that drives a chained flop too."""
    text = Path(netlist).read_text()
    pattern = r"(^\s*ICG\w*\s+(?:\\\S+ |\S+)\s*\([^;]*?\.ENA\s*\()\s*[^()]*?\s*\)"
    text, count = re.subn(pattern, r"\g<1>1'b0)", text, flags=re.M)
    if count == 0:
        raise CheckError(f"no clock gate ENA pin found in {netlist}")
    print(f"tied the ENA pins of {count} clock gates low in a copy of the netlist")
    if break_gate:
        pattern = rf"((?:\\{re.escape(break_gate)} |{re.escape(break_gate)} )\s*\([^;]*?\.SE\s*\()\s*[^()]*?\s*\)"
        text, tied = re.subn(pattern, r"\g<1>1'b0)", text, count=1)
        if tied != 1:
            raise CheckError(f"cannot find the SE pin of {break_gate}")
        print(f"tied SE of clock gate {break_gate} low as well")
    path = folder / "enables_low.v"
    path.write_text(text)
    return path


def compare(chain, length, inversion, applied, seen):
    """Check that the pattern leaves a chain exactly length edges later; return an error or None."""
    count = len(applied)
    if count < length + MARGIN:
        return f"only {count} cycles simulated for {length} flops"
    expected = [None] * (length - 1) + [bit ^ inversion if bit in (0, 1) else None for bit in applied]
    window = range(max(length - 1, 0), count)
    if all(seen[k] == expected[k] for k in window):
        return None

    # Find where the pattern does emerge
    unknown = sum(seen[k] is None for k in window)
    for delay in range(1, count - MARGIN + 1):
        for polarity in (0, 1):
            if all(seen[k] == applied[k - delay + 1] ^ polarity for k in range(delay - 1, count)):
                return (f"pattern emerges after {delay} edges ({'inverted' if polarity else 'true'}), "
                        f"the netlist has {length} flops ({'inverted' if inversion else 'true'})")
    return f"no delayed copy of the pattern emerges ({unknown} unknown outputs of {len(window)})"


def main():
    parser = argparse.ArgumentParser(description="Trace and shift the nine scan chains of leda_sic")
    parser.add_argument("design", help="scan-stitched netlist (.v) or database (.odb)")
    parser.add_argument("--chain-report", help="the flow's chain report, to compare lengths with")
    parser.add_argument("--break-flop", action="store_true",
                        help="tie the scan enable of one flop in chain 3 low (to see the check fail)")
    parser.add_argument("--enables-low", action="store_true",
                        help="tie every clock gate's enable low, so that only scan_en opens the gates")
    parser.add_argument("--break-gate", action="store_true",
                        help="with --enables-low, tie the SE of the gate of one chained flop low (to see the check fail)")
    parser.add_argument("--build", default="build/checks/scan_shift")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    folder = ROOT / args.build
    folder.mkdir(parents=True, exist_ok=True)
    failures = []
    try:
        design = Path(args.design)
        if not design.is_file() or design.stat().st_size == 0:
            raise CheckError(f"{design} missing or empty")

        # Write the netlist of a database
        netlist = design
        if design.suffix == ".odb":
            netlist = folder / f"{design.stem}.v"
            script = folder / "write_netlist.tcl"
            script.write_text(f"read_db {design.resolve()}\nwrite_verilog {netlist}\n")
            run(["openroad", "-no_init", "-no_splash", "-exit", script], folder / "write_netlist.log", 600)

        # Trace every chain
        models = write_models(folder / "models")
        instances, drivers, resolve = read_netlist(netlist, model_pins(models))
        print(f"scan_shift: {netlist}, {len(instances)} instances")
        chains = []
        for chain in range(CHAINS):
            flops, inversion = trace(chain, instances, drivers, resolve)
            clocks = {source_port(instances[flop][1]["CLK"], instances, drivers, r"(BUF|INV|HB|ICG)") for flop in flops}
            enables = {source_port(instances[flop][1]["SE"], instances, drivers, r"(BUF|HB)") for flop in flops}
            print(f"chain {chain}: {len(flops)} flops, {'inverting' if inversion else 'non-inverting'}, "
                  f"clock {' '.join(sorted(clocks))}, enable {' '.join(sorted(enables))}")
            if clocks != {CLOCKS[chain]}:
                failures.append(f"chain {chain} is clocked from {sorted(clocks)}, not {CLOCKS[chain]}")
            if enables != {"scan_en"}:
                failures.append(f"chain {chain} has scan enables from {sorted(enables)}")
            if flops and "stage1" in flops[-1]:
                failures.append(f"chain {chain} ends on a synchronizer's first stage {flops[-1]}")
            chains.append((flops, inversion))

        # Every scan flop on a chain
        chained = {flop for flops, _ in chains for flop in flops}
        loose = [instance for instance, (cell, _) in instances.items()
                 if cell.startswith("SDFH") and instance not in chained]
        plain = [instance for instance, (cell, _) in instances.items() if re.match(r"(DFF|DHL|DLL|SDFL)", cell)]
        print(f"{len(chained)} flops on chains, {len(loose)} scan flops off them, {len(plain)} flops or latches without scan")
        if loose or plain:
            failures.append(f"flops off the chains: {(loose + plain)[:5]}")

        # Compare with the flow's chain report
        if args.chain_report:
            report = Path(args.chain_report).read_text()
            lengths = {int(chain): int(count) for chain, count in
                       re.findall(r"^chain (\d+) clock \S+ flops (\d+)", report, re.M)}
            if len(lengths) != CHAINS:
                raise CheckError(f"{args.chain_report} gives {len(lengths)} chain lengths, not {CHAINS}")
            differ = [chain for chain, (flops, _) in enumerate(chains) if lengths[chain] != len(flops)]
            for chain in differ:
                failures.append(f"chain {chain}: the report gives {lengths[chain]} flops, the netlist {len(chains[chain][0])}")
            print(f"chain report {args.chain_report}: {CHAINS - len(differ)} of {CHAINS} lengths agree")
        else:
            print("no chain report given: lengths from the netlist alone")

        if args.break_flop:
            flops = chains[3][0]
            netlist = break_chain(netlist, flops[len(flops) // 2], folder)
        if args.break_gate and not args.enables_low:
            raise CheckError("--break-gate needs --enables-low")
        if args.enables_low:
            gate = None
            if args.break_gate:
                flops = chains[3][0]
                for flop in flops[len(flops) // 2:] + flops[:len(flops) // 2]:
                    net = instances[flop][1]["CLK"]
                    while net in drivers and not gate:
                        driver, _ = drivers[net]
                        if instances[driver][0].startswith("ICG"):
                            gate = driver
                        elif re.match(r"(BUF|HB)", instances[driver][0]):
                            net = instances[driver][1]["A"]
                        else:
                            break
                    if gate:
                        break
                if not gate:
                    raise CheckError("no clock gate drives a flop of chain 3")
                print(f"the gate of {flop} is {gate}")
            netlist = hold_enables_low(netlist, folder, gate)

        # Shift a pattern through every chain
        clk_cycles = max(len(flops) for flops, _ in chains[:8]) + MARGIN
        cfg_cycles = len(chains[8][0]) + MARGIN
        binary = folder / "scan_shift.vvp"
        run(["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb",
             ROOT / "tests" / "scan_shift_tb.sv", netlist, *models], folder / "compile.log", args.timeout)
        output = run(["vvp", "-n", binary, f"+clk_cycles={clk_cycles}", f"+cfg_cycles={cfg_cycles}",
                      f"+seed={args.seed}"], folder / "simulation.log", args.timeout)

        applied = [[] for _ in range(CHAINS)]
        seen = [[] for _ in range(CHAINS)]
        done = False
        bit = {"0": 0, "1": 1}
        for line in output.splitlines():
            match = re.match(r"(CLK|CFG) \d+ ([01xz]+) ([01xz]+)$", line)
            if match:
                first = 0 if match.group(1) == "CLK" else 8
                for offset, (given, observed) in enumerate(zip(match.group(2)[::-1], match.group(3)[::-1])):
                    applied[first + offset].append(bit.get(given))
                    seen[first + offset].append(bit.get(observed))
            elif line.startswith("SHIFT start") or line.startswith("warning: ce_in=1") or "$finish called" in line:
                continue
            elif line == "SHIFT done":
                done = True
            else:
                raise CheckError(f"unparsed simulator line: {line}")
        if not done:
            raise CheckError("the simulation did not finish")

        for chain, (flops, inversion) in enumerate(chains):
            error = compare(chain, len(flops), inversion, applied[chain], seen[chain])
            status = "FAIL" if error else "ok"
            print(f"chain {chain}: {len(flops)} flops, {len(applied[chain])} bits shifted: {status}"
                  + (f", {error}" if error else ""))
            if error:
                failures.append(f"chain {chain} ({len(flops)} flops): {error}")
    except CheckError as error:
        failures.append(str(error))

    if failures:
        for failure in failures:
            print(f"FAIL scan_shift: {failure}")
        return 1
    print(f"PASS scan_shift: {CHAINS} chains of {sum(len(flops) for flops, _ in chains)} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
