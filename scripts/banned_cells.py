#!/usr/bin/env python3
"""Banned cells of the kit update"""

import argparse
import gzip
import os
import re
import subprocess
import sys
import tempfile

CORNERS = ("SS", "TT", "FF")
VTS = ("LVT", "SLVT", "RVT")
GROUPS = (
    "AO_{vt}_{corner}_nldm_211120.lib.gz",
    "INVBUF_{vt}_{corner}_nldm_220122.lib.gz",
    "OA_{vt}_{corner}_nldm_211120.lib.gz",
    "SEQ_{vt}_{corner}_nldm_220123.lib",
    "SIMPLE_{vt}_{corner}_nldm_211120.lib.gz",
    "DFFHQNV2X_{vt}_{corner}_nldm_FAKE.lib",
    "DFFHQNH2V2X_{vt}_{corner}_nldm_FAKE.lib",
    "DFFHQNV4X_{vt}_{corner}_nldm_FAKE.lib",
)
CELL_LEFS = ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "asap7sc7p5t_DFFHQNV2X.lef",
             "asap7sc7p5t_DFFHQNH2V2X.lef", "asap7sc7p5t_DFFHQNV4X.lef")
MACRO_LEFS = ("fakeram7_256x256.lef", "fakeram_256x128.lef", "fakeram7_256x32.lef")

CELL_RE = re.compile(rb'\n[ \t]*cell[ \t]*\([ \t]*"?([A-Za-z0-9_]+)"?[ \t]*\)')
MACRO_RE = re.compile(r"^MACRO[ \t]+(\S+)", re.M)

# The update's rules, by cell name: x1 SLVT flip-flops, and the inverting
# AND-OR and OR-AND families of five or more inputs with the A2O1A1O1I and
# O2A1O1I families
FLOP_X1_SLVT_RE = re.compile(r"^(S?DFF\w*|SDF[HL]\w*)x1_ASAP7_75t_SL$")
WIDE_INVERTING_RE = re.compile(r"^(AOI|OAI)(\d+)x\w+_ASAP7_75t_(R|L|SL)$")
FAMILY_RE = re.compile(r"^(A2O1A1O1I|O2A1O1I)x\w+_ASAP7_75t_(R|L|SL)$")

DUMP_SCRIPT = """
read_db $::env(BANNED_ODB)
set stream [open $::env(BANNED_OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $stream "[$inst getName] [[$inst getMaster] getName]"
}
close $stream
puts "BANNED DUMP DONE"
"""


class CheckError(Exception):
    pass


def log(text):
    print(text, flush=True)


def read_text(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path} does not exist")
    with open(path, "rb") as handle:
        data = handle.read()
    if path.endswith(".gz"):
        data = gzip.decompress(data)
    return data


def liberty_cells(path):
    names = {match.group(1).decode() for match in CELL_RE.finditer(read_text(path))}
    if not names:
        raise CheckError(f"{path} holds no cell")
    return names


def lef_macros(path):
    names = set(MACRO_RE.findall(read_text(path).decode()))
    if not names:
        raise CheckError(f"{path} holds no macro")
    return names


def rule_reason(name):
    """The update's rule that bans a cell of this name, or None."""
    if FLOP_X1_SLVT_RE.match(name):
        return "x1 SLVT flip-flop"
    match = WIDE_INVERTING_RE.match(name)
    if match and sum(int(digit) for digit in match.group(2)) >= 5:
        return f"{match.group(1)} of {sum(int(digit) for digit in match.group(2))} inputs"
    if FAMILY_RE.match(name):
        return f"{FAMILY_RE.match(name).group(1)} family"
    return None


def banned_set(installed, updated, listed_path):
    """Cells that the update drops, checked against its list and its rules."""
    dropped = None
    for corner in CORNERS:
        removed = set()
        for vt in VTS:
            for group in GROUPS:
                name = "asap7sc7p5t_" + group.format(vt=vt, corner=corner)
                before = liberty_cells(os.path.join(installed, "lib", "NLDM", name))
                after = liberty_cells(os.path.join(updated, "lib", "NLDM", name))
                if after - before:
                    raise CheckError(f"updated {name} holds cells the installed one lacks: {sorted(after - before)[:5]}")
                removed |= before - after
        if dropped is None:
            dropped = removed
        elif removed != dropped:
            raise CheckError(f"the update drops other cells at {corner} than at {CORNERS[0]}")
    listed = set()
    for line in read_text(listed_path).decode().splitlines():
        if line.strip() and not line.startswith("#"):
            listed.add(line.split()[0])
    if not listed:
        raise CheckError(f"{listed_path} lists no cell")
    if listed != dropped:
        raise CheckError(f"{listed_path} and the updated Liberty disagree on "
                         f"{sorted(listed ^ dropped)[:5]}")
    for name in dropped:
        if not rule_reason(name):
            raise CheckError(f"the update drops {name}, which no rule of the update bans")
    log(f"banned_cells: the update drops {len(dropped)} cells at SS, TT and FF, as its list says")
    return dropped


def allowed_masters(updated):
    masters = set()
    for name in CELL_LEFS:
        masters |= lef_macros(os.path.join(updated, "lef", name))
    return masters


def instances_from_odb(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path} does not exist")
    with tempfile.TemporaryDirectory() as scratch:
        script = os.path.join(scratch, "dump.tcl")
        out = os.path.join(scratch, "instances.txt")
        with open(script, "w") as handle:
            handle.write(DUMP_SCRIPT)
        environment = dict(os.environ, BANNED_ODB=os.path.abspath(path), BANNED_OUT=out)
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                                env=environment, capture_output=True, text=True, timeout=1800)
        if result.returncode != 0 or "BANNED DUMP DONE" not in result.stdout:
            raise CheckError(f"openroad could not read {path}: {(result.stdout + result.stderr)[-400:]}")
        pairs = []
        with open(out) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) != 2:
                    raise CheckError(f"unparsed instance line: {line.strip()}")
                pairs.append((fields[0], fields[1]))
    return pairs


def instances_from_netlist(path):
    text = read_text(path).decode()
    pairs = []
    for match in re.finditer(r"^\s+([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_.$\[\]]*)\s*\(", text, re.M):
        if match.group(1) in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pairs.append((match.group(2), match.group(1)))
    return pairs


def instances_from_def(path):
    text = read_text(path).decode()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise CheckError(f"{path} has no COMPONENTS section")
    pairs = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
    if len(pairs) != int(section.group(1)):
        raise CheckError(f"{path} declares {section.group(1)} components and lists {len(pairs)}")
    return pairs


def main():
    parser = argparse.ArgumentParser(description="Count the instances that the kit update bans")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb")
    source.add_argument("--netlist")
    source.add_argument("--def", dest="def_file")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms", "asap7"))
    parser.add_argument("--updated", default="build/kit_update/asap7")
    parser.add_argument("--list", default="build/kit_update/banned_cells.txt")
    parser.add_argument("--report", help="file for the banned instances, one a line")
    arguments = parser.parse_args()
    try:
        banned = banned_set(arguments.kit, arguments.updated, arguments.list)
        allowed = allowed_masters(arguments.updated)
        macros = set()
        for name in MACRO_LEFS:
            macros |= lef_macros(os.path.join(arguments.kit, "lef", name))
        if arguments.odb:
            label = arguments.odb
            log(f"banned_cells: reading {label}")
            pairs = instances_from_odb(label)
        elif arguments.netlist:
            label = arguments.netlist
            pairs = instances_from_netlist(label)
        else:
            label = arguments.def_file
            pairs = instances_from_def(label)
        if not pairs:
            raise CheckError(f"{label} holds no instance")
        found = {}
        unknown = {}
        by_master = {}
        for instance, master in pairs:
            by_master[master] = by_master.get(master, 0) + 1
            if master in banned or rule_reason(master):
                found[instance] = master
            elif master not in allowed and master not in macros:
                unknown[master] = unknown.get(master, 0) + 1
        log(f"banned_cells: {len(pairs)} instances of {len(by_master)} masters in {label}")
        if unknown:
            raise CheckError(f"masters in neither the updated cell LEF nor the macros: {unknown}")
        counts = {}
        for master in found.values():
            counts[master] = counts.get(master, 0) + 1
        for master in sorted(counts):
            log(f"banned_cells:   {master:32s} {counts[master]:6d}  {rule_reason(master) or 'dropped by the update'}")
        if arguments.report:
            with open(arguments.report, "w") as handle:
                for instance in sorted(found):
                    handle.write(f"{instance} {found[instance]}\n")
    except (CheckError, OSError, subprocess.SubprocessError) as error:
        log(f"BANNED CELLS ERROR: {error}")
        return 2
    if found:
        log(f"BANNED CELLS FAIL: {len(found)} banned instances in {label}")
        return 1
    log(f"BANNED CELLS PASS: no banned instance in {label}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
