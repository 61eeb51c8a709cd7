#!/usr/bin/env python3
# Four-state reset check

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
MACROS = ["fakeram7_256x256", "fakeram_256x128", "fakeram7_256x32"]
VTS = ["R", "L", "SL"]


class CheckError(Exception):
    pass


def run(command, log, timeout):
    text = " ".join(str(word) for word in command)
    print("running:", text if len(text) < 160 else text[:160] + " ...", flush=True)
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout, cwd=ROOT)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} ran past {timeout} s")
    Path(log).write_text(result.stdout)
    if result.returncode != 0:
        print(result.stdout[-4000:])
        raise CheckError(f"{command[0]} exited with {result.returncode} (log {log})")
    return result.stdout


def zero_delay(text):
    """Drop specify blocks, and drive the delayed copies of inputs that their timing checks made."""
    text = re.sub(r"\n\s*specify\b.*?\bendspecify\b", "\n", text, flags=re.S)

    def assign(match):
        names = [name.strip() for name in match.group(1).split(",") if "__" not in name]
        return match.group(0) + "".join(f"\n\tassign {name} = {name[len('delayed_'):]};" for name in names)

    return re.sub(r"\bwire\s+(delayed_\w+(?:\s*,\s*delayed_\w+)*)\s*;", assign, text)


def write_models(folder):
    """Write cell models for every Vt and the macro models; return their paths."""
    folder.mkdir(parents=True, exist_ok=True)
    stdcell = KIT / "verilog" / "stdcell"
    sources = sorted(stdcell.glob("asap7sc7p5t_*_RVT_*.v")) + [stdcell / "empty.v"]
    if len(sources) < 6:
        raise CheckError(f"cell models missing in {stdcell}")
    paths = []

    # Copy the RVT models once for each Vt
    # Flop and latch outputs get 10 ps, because a register behind a clock gate
    # sees its edge a delta later and would otherwise sample the next state.
    for vt in VTS:
        path = folder / f"cells_{vt}.v"
        text = ""
        for source in sources:
            body = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", source.read_text())
            body = zero_delay(body)
            if "_SEQ_" in source.name:
                body, delayed = re.subn(r"\bbuf \((QN?), ", r"buf #0.01 (\1, ", body)
                if delayed < 20:
                    raise CheckError(f"unexpected flop outputs in {source}")
            text += body + "\n"
        path.write_text(text)
        paths.append(path)
    return paths + write_macro_models(folder)


def write_macro_models(folder):
    """Write the fakeram models without their OR-on-write and specify blocks; return their paths."""
    folder.mkdir(parents=True, exist_ok=True)
    paths = []
    for macro in MACROS:
        source = KIT / "verilog" / f"{macro}.v"
        if not source.is_file():
            raise CheckError(f"macro model {source} missing")
        text, replaced = re.subn(r"\(wd_in\)\s*\|\s*\(mem\[addr_in\]\)", "wd_in", source.read_text())
        text = zero_delay(text)
        if replaced != 1:
            raise CheckError(f"no OR-on-write found in {source}")
        path = folder / f"{macro}.v"
        path.write_text(text)
        paths.append(path)
    return paths


def cut_port(netlist, port, folder):
    """Copy a netlist with every load of an input port tied to X."""
    text = Path(netlist).read_text()
    text, cut = re.subn(rf"(\.\w+\s*\(\s*){re.escape(port)}(\s*\))", r"\g<1>1'bx\2", text)
    if cut == 0:
        raise CheckError(f"no load of {port} found in {netlist}")
    path = folder / f"cut_{port}.v"
    path.write_text(text)
    print(f"cut {cut} loads of {port} in a copy of {netlist}: {path}")
    return path


def simulate(name, design, folder, timeout):
    """Compile and run the testbench on design files; return the failures."""
    models = write_models(folder / "models")
    bench = ROOT / "tests" / "xcheck_tb.v"
    binary = folder / f"{name}.vvp"
    run(["iverilog", "-g2012", "-gsupported-assertions", "-o", binary, "-s", "xcheck_tb",
         bench, *design, *models], folder / f"{name}.compile.log", timeout)
    output = run(["vvp", "-n", binary], folder / f"{name}.log", timeout)

    failures = []
    passed = False
    warnings = 0
    for line in output.splitlines():
        if line.startswith("XCHECK PASS"):
            passed = True
        elif line.startswith("XCHECK FAIL"):
            failures.append(line)
        elif line.startswith("XCHECK"):
            pass
        elif line.startswith("warning: ce_in=1"):
            warnings += 1
            continue
        elif re.search(r"\$finish called at", line):
            continue
        else:
            failures.append(f"unparsed simulator line: {line}")
        print(f"  {line}")
    if warnings:
        print(f"  {warnings} macro accesses with an unknown address or write enable")
    if not passed and not failures:
        failures.append("the testbench did not report a result")
    return failures


def simulate_rtl(folder, timeout):
    """Simulate rtl/*.sv, through read_slang where Icarus cannot parse it."""
    design = sorted((ROOT / "rtl").glob("*.sv"))
    if not design:
        raise CheckError("no RTL in rtl/")
    print(f"xcheck: RTL, {len(design)} files")
    try:
        return simulate("rtl", design, folder, timeout)
    except CheckError as error:
        log = folder / "rtl.compile.log"
        if not log.exists() or not re.search(r"^\S*rtl/\S+\.sv:\d+: (syntax )?error", log.read_text(), re.M):
            raise
        print(f"Icarus cannot parse the RTL ({error}), converting it with read_slang")

    # Convert with the ICG cell and the macros as black boxes
    converted = folder / "rtl_slang.v"
    cells = KIT / "lib" / "NLDM" / "asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib"
    macros = " ".join(str(folder / "models" / f"{macro}.v") for macro in MACROS)
    files = " ".join(str(path) for path in design)
    run(["yosys", "-q", "-p",
         f"read_liberty -lib {cells}; read_verilog -lib {macros}; "
         f"read_slang --top leda_sic {files}; proc; opt_clean; write_verilog -noattr {converted}"],
        folder / "rtl_slang.log", timeout)
    return simulate("rtl_slang", [converted], folder, timeout)


def main():
    parser = argparse.ArgumentParser(description="Four-state reset check of leda_sic in Icarus")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--rtl", action="store_true", help="simulate rtl/*.sv")
    source.add_argument("--netlist", help="simulate a gate-level netlist")
    parser.add_argument("--cut", metavar="PORT", help="tie every load of an input port to X (to see the check fail)")
    parser.add_argument("--build", default="build/checks/xcheck")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    folder = ROOT / args.build
    folder.mkdir(parents=True, exist_ok=True)
    try:
        if args.rtl:
            if args.cut:
                raise CheckError("--cut applies to a netlist")
            failures = simulate_rtl(folder, args.timeout)
        else:
            netlist = Path(args.netlist)
            if not netlist.is_file() or netlist.stat().st_size == 0:
                raise CheckError(f"netlist {netlist} missing or empty")
            name = netlist.stem
            if args.cut:
                netlist = cut_port(netlist, args.cut, folder)
                name = f"cut_{args.cut}"
            print(f"xcheck: netlist {netlist}")
            failures = simulate(name, [netlist], folder, args.timeout)
    except CheckError as error:
        failures = [str(error)]

    if failures:
        print(f"FAIL xcheck: {len(failures)} failures, the first: {failures[0]}")
        return 1
    print(f"PASS xcheck: {'RTL' if args.rtl else args.netlist}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
