# Leda-SIC

Leda-SIC is the MUST superposition cancellation engine of a handset LTE modem.
It rebuilds the far user's QPSK signal from the far user's decoded code block
(turbo re-encoding, rate matching and scrambling), cancels it through the
channel on two receive antennas, combines the residual and demaps the near
user's layer (QPSK, 16QAM or 64QAM) into 6-bit LLRs. It is one flat block,
`leda_sic`, on ASAP7 at 1.0 GHz, with seven SRAM macros, and the kit-update
ECO of it, `leda_sic_eco`, which is the block that ships.

![The ECO block, routed](runs/eco.png)

The picture is the routed ECO block of the release 1.1.1 run, cells and
signal wiring without the supply nets (`make eco-picture`): the seven SRAMs
in a row along the north edge, the stream pins along the south edge.

## Release 1.1.1

Release 1.1.1 is release 1.1's designed clock tree and flow on the RTL with
the discard path mended (RTL freeze, below), laid out again from synthesis:
two discarded allocations in a row no longer shift every later allocation
onto the previous one's grid and channel words, and `DISCARD_COUNT` counts
when the discarded allocation's last packet ends. It keeps the ports, pin
positions, outline, macros and every other function of release 1.1. Three
flow changes came with the run: the global-route stage repairs setup to
80 ps (it was 35 ps, which left +8.2 ps at SS routed on one path of the new
netlist), the routed hold stage and the kit ECO route with V1 keep-outs
over the clock gates' pin cuts (sign-off's DRC found two router vias
20.6 nm from a pin's own cut, against the kit's 23 nm), and the stage
before detailed routing moves the tree buffers whose clock edge reads slow
on the global route's estimate (10 on this block), so that the 60 ps
clock-path slew holds on both levels. The run, its stopped attempts and
their causes are in runs/release-1.1.1.rst.

**Status: released.** Release 1.1.1 is the design at commit 0ba31c6 as
judged by one `make gds NUM_CORES=14` and `make signoff` in a fresh clone
of that commit, 04:10 to 06:51 UTC on 29 December: both levels SIGNOFF PASS
and every project check passes (Targets and results, below). Its build
folder held the stages through global routing from the earlier runs of
release 1.1.1 with the same stage inputs (the Makefile's content stamps),
so the run started at detailed routing. `make release` on that build
folder, in a clone of b7483f7 (documents only since 0ba31c6), 15:15 to
16:06 UTC on 29 December: SIGNOFF PASS on both levels with the release
bars (29 and 30 passed), the same figures. One command from an empty
build folder in a fresh clone of ce939a3, `make gds NUM_CORES=14 && make
signoff && make release`, 15:31 to 19:52 UTC on 29 December, made the same
block again: the routed databases and netlists of both levels are
byte-identical to release 1.1.1's (the streams differ only in their date
records), and it ended `PASS make signoff` and `PASS make release`.
Release 1.1 is the layout of the RTL before the mend.

## Release 1.2, in progress

Release 1.2 is to bring the clock network's power back to release 1.0's
(3.30 mW at TT on the bench workload, sign-off's `clock_power_mw`) while
keeping release 1.1's tree targets. Nothing of it is signed off by a
release run; release 1.1 is the released design, and the flow's default is
release 1.1's tree. The attempts below are layouts of the RTL
before the discard path's mend (RTL freeze), with the global-route stage's
earlier setup margin of 35 ps.

- **Where the power goes** (runs/power-split.rst, `make power-split`):
  release 1.1's 7.85 mW clock network is 6.46 mW of cells above the gates,
  which toggle every cycle, and 1.38 mW of its 562 gates and clones; the
  gated registers are clocked in 10.0% of the cycles (`flow/gate_open.txt`,
  `make gate-open`).
- **The structure** (doc/plan.rst, Clocks and test, Release 1.2 tree): the
  gates stand at level 2 and drive gated subtrees of buffers, built by the
  flow variant `CLOCK_TREE=gated` (`flow/config_gated.mk`), with the scan
  chains stitched gate by gate. Attempts are judged at the tree stage
  (`make tree-trial`, `make clock-power`, calibrated within 5% of sign-off
  at the tree stage and 0.2% routed, runs/clock-power-model.rst).
- **The slew limit at the gates** (Edges into the gates in the plan): the
  only clock pins over 60 ps on attempt B-scan were the loads of one level
  3 net into three ICGx8DC gates (74.9 ps at SS). The gated tree now splits
  every driver from level 3 up whose estimated edge is over 45 ps, each
  new level 3 driver with a root driver of its own, and the spine's last
  edge is two BUFx24 side by side; the nets into the gates take the trunk's
  double spacing. On B-scan's placement this reads 51.4 ps at worst on the
  tree stage's model (92.2 ps before) for about 0.3 mW more (attempt
  B-bank, b0888e1).
- **Sign-off rehearsal**: `make signoff` on B-scan's routed block gave
  SIGNOFF PASS on both levels (equivalence, LVS, DRC, IR, timing in both
  modes at every corner, gate-level simulation), and every own check
  passed except the clock report's slew limit, which the kit-update ECO
  reads 2 to 5 ps worse than the frozen block (runs/clock-tree-1.2.rst).

Release 1.2's targets against its routed attempts. B is variant `tree12`
(tree at eb72bd9, routed ECO and hold stages at 394d08f, on release 1.1's
placement); B-scan is variant `tree12s` (the same with the scan order of
37645d2, placed again); B-split is B-scan's placement with two level 3
drivers split and the nets into the gates under the trunk rule (d021e3e).
Power is sign-off's power group (`signoff run signoff/leda_sic.toml --only
power`) on each routed block; the clock sign-off's timing comes from the rehearsal
on B-scan (`make signoff` in a checkout of 415814f on B-scan's routed block); the rest the flow's own (runs/clock-tree-1.2.rst).

| Target | Required | Attempt B | Attempt B-scan | Attempt B-split | Closed? |
|---|---|---|---|---|---|
| Clock network power at TT | <= 3.30 mW | 3.70 mW | 3.78 mW | 3.82 mW | open |
| Total power at TT | <= 58.85 mW | 58.97 mW | 58.98 mW | 59.00 mW | open |
| Leakage at TT | <= 1.24 mW | 1.20 mW | 1.20 mW | 1.20 mW | met by all |
| Register insertion / skew at SS | <= 300 / 40 ps | 293.2 / 27.3 ps | 293.0 / 30.8 ps | 287.4 / 23.8 ps | met by all |
| SRAMs off their designed offsets at SS | <= 20 ps | 15.1 ps | 8.1 ps | 6.0 ps | met by all |
| Clock-path slew, every corner and mode | <= 60 ps | 61.8 ps SS, 62.6 ps FF | 74.9 ps SS, 76.6 ps FF | 55.8 ps SS, 56.4 ps FF | met by B-split (frozen block) |
| Hold buffers, tree + global route + routed hold stage | <= 4,509 | 5,466 + 260 + 1 | 2,060 + 94 + 5 | 1,854 + 56 + 3 | met by B-scan, B-split |
| Cells / cell area | <= 110,774 / 14,770 um2 | 111,007 / 14,506 um2 | 107,440 / 14,245 um2 | 107,187 / 14,228 um2 | met by B-scan, B-split |
| Setup at SS, frozen block | >= 40 ps | +52.9 ps (flow) | +43.0 ps (sign-off) | +45.5 ps (flow) | met |
| Hold at SS, TT, FF, both modes | >= 0 | not run | +3.6, +6.4, +4.9 ps (sign-off) | not run | met by B-scan |
| Sign-off on both levels | SIGNOFF PASS | not run | PASS and PASS (rehearsal) | not run | no release run |
| Clock-path slew on the ECO | <= 60 ps | not run | 79.4 ps FF | not run | open |

Attempt B-bank (b0888e1: the spine's last edge as two BUFx24, every driver
from level 3 up split over 45 ps) is the candidate for the release run. Its
final routed block reads, by `make check-clock`, 286.8 ps of insertion and
28.7 ps of skew at SS, every SRAM within 8.4 ps, and a worst clock-path
slew of 51.3 ps at SS and 50.7 ps at FF, with 1,825 + 42 + 7 hold buffers;
`make clock-power` reads 4.02 mW at TT. Its ECO and sign-off's power group
were not in when this table was written.

- **Hold:** stitching each gate's flops together along the scan chains cuts
  the gated tree's hold buffers from 5,727 to 2,159 in the routed block
  (release 1.1: 4,509).
- **The clock-gate reading at FF** (design review C16) is traced
  (runs/ff-gate-trace.rst, `make ff-gate-trace`): the routed ECO and hold
  stages read the SPEF once in a two-corner session, so their fast corner
  took no extracted wire on most nets. They now read it per corner and the
  port margin is 0 ps; the routed 1.2 attempts then needed no port buffer,
  and B-scan's sign-off rehearsal reads hold +4.9 ps at FF on the frozen
  block and +7.5 ps on the ECO.
- **`scan_en`** is measured on release 1.1's routed blocks
  (runs/scan-en-1.1.rst, `make check-scan-en`): at most 622.6 ps (frozen)
  and 643.6 ps (ECO) at SS to any of its 11,122 SE pins, inside the tester's
  6 ns budget (doc/integration.rst).
- The plan's review found 13 ways the first 1.2 plan could fail
  (doc/design_review.rst, G1 to G13); the routed runs of the attempts are
  in runs/clock-tree-1.2.rst.
- **The release run** is `make signoff CLOCK_TREE=gated FLOW_VARIANT=gated
  NUM_CORES=6` from an empty build folder, then `make release
  CLOCK_TREE=gated FLOW_VARIANT=gated`; it has not been made.

## Release 1.1

Release 1.1 replaces the tree builder's clock tree by a designed one
(doc/plan.rst, Clocks and test, Release 1.1 tree): the 65 clock gates
cloned by region (562 gates and clones), an equal-depth SLVT tree above
them, a repeated spine from the clock pin and the SRAMs on a branch of
their own, with a 60 ps clock-path slew limit in both mode constraints. The
attempts that led to it are in runs/clock-tree-1.1.rst. It keeps release
1.0's ports, pin positions, outline and function.

Release 1.1 is the design at commit bb780fb as judged by `make signoff`
in a fresh clone of that commit (runs/release-1.1.rst), 15:50 to 17:41 UTC
on 27 December, and by `make release` at dc35186. Its build folder held
the frozen block's flow stages, made by the first release 1.1 run from
synthesis to the stream with the same stage inputs (the Makefile's content
stamps), so the run started at the two sign-off branches; a build from an
empty folder repeats those stages (4 h 1 min to the stream at 10 threads).
The clone had been moved forward from f97d1d9, where a first `make
signoff` stopped on two faults of the project's own scripts, mended in
0cd7095 and bb780fb; its only other change was `runs/signoff.csv`, which
that first invocation's `--record` had rewritten and the second rewrote
again.

- **Frozen block `leda_sic`: SIGNOFF PASS** (`signoff run
  signoff/leda_sic.toml --record`, 28 passed).
- **Kit-update ECO `leda_sic_eco`: SIGNOFF PASS** under the updated kit
  (`signoff run signoff/leda_sic_eco.toml --record`, 29 passed):
  113 banned instances replaced, 221 cells added, none moved, no banned
  instance left.
- **Release bars (`make release`): SIGNOFF PASS on both levels**, on the
  same build folder at dc35186 (frozen level 29 passed, ECO 30 passed,
  17:44 to 18:45 UTC; every recorded figure equal to `runs/signoff.csv`).
- **Clock tree (the plan's targets, `scripts/clock_report.tcl` on routed
  parasitics):** frozen block 268.5 ps of register insertion and 32.6 ps of
  register skew at SS (targets 300 and 40), every SRAM within 12.8 ps of its
  designed offset (limit 20), clock-pin slew at most 58.0 ps at SS (limit
  60); ECO under the updated kit 272.6 ps and 31.1 ps, every SRAM within 10.5 ps, slew at most 58.9 ps. Release 1.0 read 457.1 ps
  and 99.0 ps.
- **Own checks:** on both levels the four-state reset check, scan shift through all 9 chains (10,560 flops) and again with every clock gate's enable held low, the clock report at every corner in both modes, the SLVT share with no cell of the don't-use list, the gated clocks idle in the bench's idle windows and the clone check pass, and each check fails on its broken input; the banned-cell count passes on the ECO and fails on the frozen block as it should; the views of both levels were built and held to each other.
- **What the tree recovered** (runs/release-1.1.rst, Before and after): hold
  buffers from about 15,100 (7,102 at the tree stage, 7,977 + 54 at global
  route) to 4,509 (4,085, 276 + 1, and 147 in the routed hold stage, 137 of
  them a port margin); the global-route stage from 1 h 57 min to 23 min;
  109,677 cells in the final layout (120,857) and 14,624 um2 of cell area
  (15,278). Power at TT on the same workload rose from 58.85 mW to
  63.11 mW: the clock network's share went from 3.30 mW to 7.85 mW, since
  every level above the gate clones toggles every cycle.

The flow builds the designed tree by default (`CLOCK_TREE=designed`);
`CLOCK_TREE=builder` builds release 1.0's tree at the head.

## Release 1.0

Release 1.0 is the design at commit 95b5e44 as built and judged by one
`make signoff` from a clean checkout (runs/release-1.0.rst), with the tree
builder's clock tree: SIGNOFF PASS on both levels in `make signoff` and in
`make release` (judged at f463e8a), with the plan's clock-tree targets not
met (457.1 ps of insertion and 99.0 ps of skew at SS), so its `make
signoff` ended with FAIL on the clock report of both levels. Release 1.0 is
built from its commit; its figures are in runs/release-1.0.rst, and set
beside release 1.1's in runs/release-1.1.rst.

Later commits up to release 1.1 changed the bench, the RTL's assertions
and the documents, not the function: the flow's synthesis of the RTL at
95b5e44 and at release 1.1's commit gave the same netlist (same MD5 without
source-line attributes); release 1.1.1 changes the function (RTL freeze,
below).

## RTL freeze

The RTL was frozen at commit ca6288d. Since then `rtl/` changed twice in
checks only and once in function. The function change (0b0e42c and
cd7c778) mends the discard path: `alloc_sequencer` drops a discarded
allocation only once its grid and channel packets have ended and no
grid-store release is pending, so that two discards in a row no longer put
the grid store one allocation behind, and it counts the allocation in
`DISCARD_COUNT` when its last packet ends, which `grid_store` now shows also
for a one-beat packet held in its port register (interface guide, Malformed
input and Registers; bench run `discards`). Release 1.1.1 is the layout of
that RTL; releases 1.0 and 1.1 and the release 1.2 attempts are layouts of
the RTL before it. The two checks-only changes: commit c4d3845 gave each clock gate an assertion that its gated
clock runs only with work for its unit, because the bench could not see a
gate held open at the ports, and two such mutants survived. The next change
(51e34eb) guards every assertion: each unit's checks start only once it has been in
reset on an edge of its clock, since from a random start, before the first
reset, a check could fire on state that means nothing (found by reasoning;
no run has shown such a firing). The guard is read by
simulation only (inside `ifndef SYNTHESIS`, the flag set by the pass action
of an always-true assertion), so that sign-off's design check finds no code
outside the checks that one tool reads and another does not. The flow's
synthesis of the guarded RTL (variant `guard2`) gives a netlist identical to
that of the release run (and of the earlier clean build `base`) once the
source-line attributes are stripped (same
MD5; the frozen RTL of ca6288d itself was not compared); sign-off's design, bench
and coverage groups passed on it (lines 99.7%, branches 98.8%). The frozen
outline, the same in every release, is:

| Item | Value |
|---|---|
| Die | 269.892 x 192.780 um (1.400:1), 52,030 um2 |
| Core | 265.896 x 189.000 um |
| Macros | seven, in one row flush with the north core edge |


## Targets and results

Every figure is from the release 1.1.1 run (runs/release-1.1.1.rst): commit
0ba31c6, variant `base`; the frozen block's from `signoff run
signoff/leda_sic.toml`, the ECO's from `signoff run
signoff/leda_sic_eco.toml` under the updated kit, both with `--record`
(`runs/signoff.csv`), and the project's checks from `make check-all` and
`make eco-checks` in the same `make signoff`. Times in ps at the corner
named; SS is 0.63 V and 100 C, with OCV. Release 1.1's figures are in
runs/release-1.1.rst and release 1.0's in runs/release-1.0.rst. The
release bars are from `make release` on that run's build folder, judged at
b7483f7. One command from an empty folder at ce939a3 repeated the run
through `make release` with byte-identical databases and the same figures
(runs/release-1.1.1.rst). Every target in the table is met on both levels;
release 1.2's clock power target stays open (`signoff/pending`, Release 1.2
above).

| Target | Required | `leda_sic` (frozen, installed kit) | `leda_sic_eco` (updated kit) |
|---|---|---|---|
| Core clock at SS with OCV | setup slack >= 0 at 1.0 ns | +58.5 ps in `func` | +9.8 ps in `func` |
| Setup margin for the kit update (plan) | >= 40 ps at SS on the frozen block | +58.5 ps | (lost 48.7 ps in the ECO, on the `dec_ready` path) |
| Setup, other corners and modes | >= 0 | `func` TT +224.9 ps, FF +281.5 ps; `shift` SS +699.9 ps, TT +765.0 ps, FF +798.3 ps | `func` TT +217.8 ps, FF +274.8 ps; `shift` SS +693.9 ps, TT +759.8 ps, FF +793.5 ps |
| Hold at SS, TT and FF, both modes | >= 0 | SS +3.0 ps, TT +6.5 ps, FF +3.1 ps in both modes | SS +10.1 ps, TT +12.1 ps, FF +6.0 ps in both modes |
| Register port clock | 100 MHz, asynchronous | constrained, crossings pass | constrained, crossings pass |
| Port budgets | 450, 500, 400 ps and 4 ns | held; port skew 10.7 ps at SS against 50 ps | held; port skew 10.5 ps |
| Throughput `alloc_cycles` | <= 7,300 | 7,180 (bench group) | 7,180 |
| Latency `far_to_llr_cycles` | <= 6,200 | 6,176 | 6,176 |
| Coverage of lines and branches | >= 90% | 99.5% and 98.6% | 99.5% and 98.6% |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30 (93%), 18 of 20 of control (90%); survivors 10 and 15, and 94 and 109 | 28 of 30, 18 of 20 |
| SLVT share | <= 35% (plan 30%) | 12.9% of 109,640 cells in the final layout, no cell of the flow's don't-use list (`make check-all`) | 12.9% of 109,843 cells, no cell of the don't-use list (`make eco-checks`) |
| Die aspect and area (frozen outline) | 1.386 to 1.414; <= 52,100 um2 | 1.400 (269.892 x 192.780 um), 52,030 um2 | the same outline (frozen check) |
| Cells | about 50,000 placed (requirements' estimate); about 105,000 synthesized (corrected plan, doc/plan.rst) | 104,509 synthesized, 109,640 in the final layout, 14,601 um2 | 104,630 in the reference netlist, 109,843 in the final layout, 14,607 um2 |
| Static IR drop | <= 3% per rail | 1.17% (8.2 mV) at worst, at the 165 VDD and 180 VSS bump feed points | 1.07% (7.5 mV) |
| Power | | 63.0 mW from the workload at TT, 45.8 mW of it the macros' own figures, 7.9 mW the clock network, 1.2 mW leakage | 63.3 mW, clock network 7.9 mW, leakage 1.2 mW |
| Clock-pin slew | <= 60 ps at TT (sign-off); <= 60 ps on the clock path at every corner (both mode SDCs) | 38.0 ps at worst at TT (sign-off); 49.8 ps at SS, 50.3 ps at FF (clock report) | 41.3 ps at TT (sign-off); 52.2 ps at SS (clock report) |
| Clock tree at SS (plan's own) | register skew <= 40 ps, insertion <= 300 ps, each SRAM within 20 ps of its designed offset | register insertion 262.4 ps, register skew 27.1 ps, every SRAM within 14.1 ps of its designed offset (`scripts/clock_report.tcl`, OpenRCX parasitics) | register insertion 267.8 ps, register skew 26.5 ps, every SRAM within 11.8 ps (the ECO's own extraction under the updated rules) |
| Global and detailed routing | no overflow, no marker | 0 overflow, 0 router markers | every signal net routed again in detail on the incremental global route's guides, 48,901 nets with new wiring (sign-off's count), 0 router markers |
| Signals on M1 to M7 (ECO) | | | 0 nets above M7 (sign-off routing check) |
| DRC, LVS | clean | DRC 0 violations (112,831 markers in rules that stock blocks also break, not judged); LVS passes | DRC 0 violations (112,646 markers in the rules not judged); LVS passes |
| Electrical | Liberty and SDC limits | pass at SS, TT and FF in both modes (worst signal slew 263.6 ps at SS against 320 ps) | pass at SS, TT and FF in both modes (worst signal slew 281.2 ps at SS) |
| Banned instances (R7) | none | (the frozen block holds 121 (all AOI221x1); `make eco-banned-fails` fails on it) | 0 (`make eco-banned`) |
| Cells changed by the ECO | outline, pins, pin order and macros kept | | 121 resized in place (the banned cells), 203 added, 0 removed, 0 moved; the frozen check passes (clock tree and placement kept) |
| Project checks | each passes | four-state reset (RTL, synthesized and final netlists), scan shift through all 9 chains (10,561 flops) and with every clock gate's enable held low, clock report, SLVT and don't-use, gated clocks idle in the idle windows, clones against the synthesized netlist: all pass (`make check-all`); each fails on its broken input (`make check-all-fails`); the flow checks and the floorplan check pass, and the floorplan check fails on broken settings | the same checks on the ECO netlist and database pass (`make eco-checks`), with the banned-cell count; the banned-cell count fails on the frozen block (`make eco-banned-fails`) and the ECO's reference netlist script on a broken list (`make eco-netlist-fails`) |
| Hand-off views | built and held to each other | built, views check passes: LEF, netlist, 6 Liberty, 3 SPEF and 2 SDC files agree, and 11,952 model arcs in 3 corners are within 1 ps of the block's own timing or pessimistic | the same, with the updated Liberty and rules |
| Full sign-off | SIGNOFF PASS | **SIGNOFF PASS** (28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record) | **SIGNOFF PASS** (29 passed; not applicable: antenna, rebuilt, levels, faults, record) |
| Release bars (`make release`) | SIGNOFF PASS, nothing open | **SIGNOFF PASS** (29 passed; not applicable: frozen, antenna, rebuilt, levels, faults) | **SIGNOFF PASS** (30 passed; not applicable: antenna, rebuilt, levels, faults) |


The frozen block of release 1.1 carries release 1.0's synthesized netlist
(same MD5 without source-line attributes) and placement flow; from the
clock tree on it is the designed tree's (runs/clock-tree-1.1.rst, attempt E
and the release runs). Against release 1.0, setup at SS went from +56.0 ps
to +57.4 ps on the frozen block and from +27.7 ps to +39.0 ps on the ECO,
and the worst hold at FF from +3.6 ps to +1.9 ps on the frozen block and
from +7.2 ps to +7.3 ps on the ECO (runs/release-1.1.rst, Before and after).

LANES is 2, the smallest legal value, and still gives about twice the
estimated cell count, because the datapath's sixteen 16-bit products per RE
and the scale products dominate. doc/plan.rst gives the measured cell count
of every unit (run `units`).


## Using the repository

You need the tools installed on the machine: `signoff` (the project's
sign-off command, version 1.6), OpenROAD-flow-scripts in `$FLOW_HOME` with its
ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog, OpenROAD
and Python 3 with NumPy. Make `build/` a link to a scratch folder if you like.

| Command | What it does |
|---|---|
| `make ci` | the test command: model checks, the sign-off function groups and the bench at LANES = 3 (`make bench-lanes3`, `make bench-lanes3-fails`) beside synthesis through placement, the early sign-off, the flow checks and the floorplan check (34.1 minutes on a clean clone at 8 threads; CI time below) |
| `make model-check` | the reference model's own checks and a regeneration of the test cases |
| `make signoff-function` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make bench-lanes3`, `make bench-lanes3-fails` | the bench's 12 runs on a copy of the RTL whose LANES default is 3, judged as sign-off judges a run (sign-off's bench may not override a parameter, so it runs LANES = 2 only), and the same failing on a copy with a fault that only LANES = 3 has: the reset condition of `grid_store`'s two-word buffer count and offset inverted, run without the RTL's assertions (`scripts/bench_lanes.py`; in CI, 61 s and 62 s at 4 jobs in the CI run of 714fe31) |
| `make place` | synthesis, floorplan, scan flops, placement and chain stitching |
| `make cts`, `make grt`, `make route`, `make final` | clock trees with repair, global routing with repair, detailed routing and fill followed by the ECO on the routed database (`flow/eco.tcl`: hold and setup with the extracted wires, incremental routing), the final netlist and reports |
| `make gds` | the stream, and the copies under `build/leda_sic` that sign-off reads |
| `make signoff` | both levels from a clean checkout: the frozen block to GDS, then two branches side by side: `signoff run signoff/leda_sic.toml --record` in full, the project's own checks and the views of the frozen block; and the kit-update ECO on it, `signoff run signoff/leda_sic_eco.toml --record`, the own checks on the ECO database (`make eco-checks`), the banned-cell check failing on the frozen block, the ECO's reference netlist failing on a broken replacement list, and the ECO's views; fails if any part fails (logs in `build/signoff/logs`) |
| `make release` | `signoff run --release` on both levels, after `make signoff` |
| `make check` | constraints, macros, supplies and legality on the placed database |
| `make ir` | static drop at the bump feed points on the placed database |
| `make kit-update`, `make kit-trial` | the updated copy of the kit for the ECO under build/kit_update, and a routed database timed under it by unit |
| `make check-all`, `make check-all-fails` | the project's own scripts (four-state reset, scan shift, clock tree against the plan's definition, SLVT share and no cell of the flow's don't-use list, gated clocks idle in the bench's idle windows, clock gates and their clones against the synthesized netlist), and each of them failing on a broken input |
| `make views`, `make views-check-fails` | the hand-off views of a routed block (GDS, LEF, Liberty at SS, TT and FF for maximum and for minimum analysis, netlist, SPEF, SDC of each mode) under build/views, held to each other and to the block's own timing by `scripts/check_views.py` |
| `make views-trace` | the hold of one input at one corner (`chan_data[89]` at FF unless set), term by term from `write_timing_model`'s room to the block's own slack |
| `make prove-packer`, `make prove-sequencer` (and `-fails`) | SBY proofs that the LLR packer never writes two beats in one cycle at LANES = 2 and that the encoder starts only with a legal K, and each failing on a broken harness (outside CI, about 5 minutes) |
| `make eco ECO_FROM=VARIANT`, `make eco-banned-fails`, `make eco-netlist-fails` | the kit-update ECO of a routed block under build/eco, the banned-cell count failing on the frozen block, and the ECO's gate-level reference (`scripts/eco_netlist.py`) failing on a replacement list that names a cell of another function |
| `make cts FLOW_VARIANT=tree12 CLOCK_TREE=gated` (and the later stages) | the release 1.2 candidate tree (`flow/config_gated.mk`) in a variant of its own |
| `make tree-trial TRIAL=NAME` | an attempt's tree (`flow/trials/NAME.mk`) built and balanced on the variant's placed database without repair, with its levels, insertion, skew, worst clock-path edges and clock power |
| `make clock-power`, `make clock-power-fails` | the clock network's power at TT of a tree-stage or routed database, by part of the tree, with each net below a gate at the gate's open fraction (runs/clock-power-model.rst) |
| `make power-split`, `make gate-open`, `make check-gate-open` | sign-off's power of a block split by part (runs/power-split.rst), and the gates' open fractions on the bench workload (`flow/gate_open.txt`) written and checked |
| `make ff-gate-trace` | the clock gates' stages at FF as the routed hold stage times them and as sign-off does, side by side (runs/ff-gate-trace.rst) |
| `make readout-rate` | the cancel phase's rate at every legal K at LANES = 2 and 3, by RTL simulation (runs/readout-rate.rst; outside CI, about 35 s) |
| `make check-scan-en` | `scan_en`'s arrival and transition at every SE pin of a routed block, against the tester's budget (runs/scan-en-1.1.rst) |
| `make eco-picture ECO_FROM=VARIANT` | the picture of the ECO block at the top of this file (`runs/eco.png`), drawn by OpenROAD's offscreen viewer |

### CI time

The requirements aim CI at 20 minutes. A clean clone of 34c0810 took
36.5 minutes (2,188 s, 8 threads, on this machine beside a 4-thread
global route), all in one line:

| Part | Minutes |
|---|---|
| model checks and case regeneration | 0.1 |
| sign-off function groups (`lock,design,bench,coverage,mutants`; mutants 5.5 of it) | 5.5 |
| synthesis (Yosys and ABC, 1.6 cores on average) | 5.7 |
| floorplan, macros, taps, grid, scan flops | 2.9 |
| global placement with scan stitching | 6.6 |
| repair and detailed placement | 3.4 |
| early sign-off on the global placement | 2.0 |
| flow checks, two modes, one after the other | 4.5 |
| floorplan check (2.6 of its 2.7 minutes in the scan-chain part) | 2.7 |
| floorplan check on broken settings, the same check again | 2.7 |

Since then `make ci` runs the function groups beside the flow, and
`make check` its two modes side by side. A clean clone of 6969a09 then
passed in 34.1 minutes (2,047 s), on a machine busier than the first run's
(an 8-thread global route beside it): the function groups took 5.9 minutes
beside the flow, synthesis through placement 20.3, the early sign-off 2.0,
the flow checks in both modes 8.2 and the broken-settings run 3.4. Under
that load the two modes gained nothing measurable. What would bring it
nearer 20 minutes without running less: the floorplan check and its
broken-settings run side by side with the early sign-off (about 5 minutes,
but the three make calls then race on the stage stamps, so each needs a
target without the flow as prerequisite), and a faster scan-chain part in
`scripts/check_floorplan.py`, which reads every chain link in Python twice.
Stopping the flow at global placement, as the requirements allow, would
save the 3.4 minutes of repair and detailed placement but would judge the
floorplan check's legality items on unlegalized cells.

## Documents

- `doc/plan.rst`: the specification, with the arithmetic, memory layout,
  sequencing, clocks and resets.
- `doc/interface.rst`: everything seen at the ports and registers.
- `doc/design_review.rst`: faults found in the plan, their fixes and the
  tests that cover them.
- `doc/integration.rst`: the integration guide (views, pin map, clocks,
  resets, budgets, scan, bumps and drop, known limits).
- `runs/`: the run table and a record of each run that decided something.


## Open items

`signoff/pending` lists one open item, release 1.2's clock power target
(clock_power). Known weaknesses and work not done:

- Release 1.1 (runs/release-1.1.rst) has not been made again from an
  empty folder through both sign-offs; release 1.1.1 has (above).
- The kit ECO level's setup at SS is +9.8 ps, on the `dec_ready` path,
  which moves by about 15 ps between ECO routes of every net (+17.1 ps and
  +4.6 ps on the two earlier ECOs of release 1.1.1).
- Sign-off's coverage and mutants read the RTL at LANES = 2 only; at
  LANES = 3 the project has the bench's 12 runs (`make bench-lanes3`) and
  one fault shown caught (`make bench-lanes3-fails`), with no coverage or
  mutant figure.
- The interface guide's figure of 4 `clk` cycles from an event to the
  flags, the counters and `STATUS` is read from the RTL
  (rtl/alloc_sequencer.sv, rtl/grid_store.sv, rtl/reg_file.sv); no test
  asserts it.
- The tree-buffer move's trigger (70 ps on the global route's estimate)
  rests on one block, where the estimate read 74.7 ps at the pin that the
  updated rules took to 63.3 ps routed, and 68.1 ps or less at every other
  tree input.
- Hold at TT has no flow margin, since the flow loads only SS and FF; the
  frozen block reads +12.0 ps there.
- The routed hold stage costs a second full detailed route (20 minutes at
  14 threads in release 1.1.1), now on every designed-tree block, since it
  carries the V1 keep-outs: an incremental route of only the changed nets
  met 376 M2 spacing markers whose cause has not been traced.
- The V1 keep-outs cover the clock gates' pin cuts only (flow/via_keepout.tcl).
  On the block before them, a scan of every router V1 cut against the V1
  cuts of the cell pins around it found the four within 23 nm all at clock
  gates, and on the block of aae5fca it finds none (not run on the release block); the scan is a script
  outside the repository, not a check of the project, and sign-off's DRC
  judges 108 of the die's 540 windows.
- The global-route stage's setup margin of 80 ps comes from one path that
  lost 35.6 ps from its estimate once routed (runs/release-1.1.1.rst); the
  loss of the other endpoints was not measured.
- Sign-off reads some clock gates about 17 ps slower at FF than the flow's
  routed hold stage in release 1.1; the stage's port margin covers it (hold
  at FF +1.9 ps on the frozen block). The cause is traced: the stage read the
  SPEF once in a two-corner session (runs/ff-gate-trace.rst). The flow now
  reads it per corner and drops the margin; release 1.1.1 is the first
  release run to use that (no port buffer; hold at FF +3.1 ps on the frozen
  block by sign-off).
- Power at TT is 4.3 mW above release 1.0's on the same workload, all of
  it the clock network's (7.85 mW against 3.30 mW). Release 1.2's attempt B
  reads 3.70 mW routed, not 3.30 mW (`signoff/pending`, clock_power;
  runs/clock-tree-1.2.rst).
- The top-down H-tree with short edges was weighed on paper (doc/plan.rst)
  and not built.
- The tree's pad buffers include BUFx4 LVT where the plan calls every tree
  cell SLVT (doc/design_review.rst, C15).
- The kit ECO routes every signal net again on the incremental global
  route's guides (64.5 minutes at 8 threads in the release 1.1 run),
  because the incremental detailed route did not serve on `ijkl` (four
  stops on DRT-1231 and 552 markers that 64 iterations did not clear;
  runs/eco-kit-update.rst). Every cell stays in place.
- The hand-off models: `write_timing_model` applies none of sign-off's
  derates, uncertainty or port drivers, which left 55.5 ps of FF hold room at
  `chan_data[89]` against sign-off's 6.2 ps (`make views-trace`, every term
  in doc/integration.rst). The views now move each arc to the block's own
  timing at the budgets and add `_early` models for minimum analysis. The
  views check compares them with figures from the same block sessions that
  the margins come from, so it guards the margin step and the files, not
  those sessions; the sessions were compared with sign-off's slacks only at
  the worst setup and hold of each corner and at that pin. The margins are
  exact at the documented budgets, 10 fF and a BUFx2-like input edge.
  The trace ran at FF only. The release run's own views folder holds the
  models without margins.
- Scan chains run across gated groups; under release 1.0's tree their
  clocks differed by up to 80 ps, so the shift paths took hold buffers
  (runs/clock-tree.rst). Under the designed tree the register skew is
  32.6 ps at SS.
- Sign-off's mutants simulate the RTL without assertions, and its bench may
  not reach inside the design (a `bind` is refused), so the clock-gate
  mutants 15 and 30, which hold a gate open and change nothing at the ports,
  still survive there. The bench now holds the block idle in windows in
  every test, and the project's check `make check-gate-idle` builds the
  bench with a watcher bound to every one of the 65 clock gates and fails on
  any gated edge in a window; it caught mutant-15-like and mutant-30-like
  copies of the RTL in all 11 runs (`make check-gate-idle-fails` shows the
  failure on a copy with every gate held open). With the windows, sign-off's
  mutant 7 is caught by a watchdog hang under backpressure. Survivors at
  commit 19b05a7 (`signoff run --only design,bench,coverage,mutants`, all
  four groups pass; lines 99.7%, branches 98.8%): 10, 15, 30 of all (27 of
  30), and 94, 108 of control (18 of 20), which by reasoning act only when
  two beats are written in one cycle, which LANES = 2 never does. Mutants
  10, 94 and 108 are now shown unreachable (runs/survivors-1.0.rst): no
  legal K reaches mutant 10 (`scripts/mutant_rows.py`), and `make
  prove-packer` proves by k-induction that the packer never writes two beats
  in one cycle at LANES = 2, with the sequencer and datapath and nothing
  assumed. Only Yices decided that proof (z3 was stopped after 33 minutes),
  the proofs read the RTL as synthesis does with `scan_en` at 0, and at
  LANES = 3 the two-beat write happens. Sign-off's bench has no LANES = 3
  run; `make bench-lanes3` runs the bench at LANES = 3 in CI, and a count
  bound into the packer (a diagnostic outside the repository, on the RTL of
  6da590b) found two-beat writes in 10 of its 12 runs (1,705 cycles in the
  workload). Mutants 94 and 108 were
  not run at LANES = 3.
  The sequencer's length check relies on its clock gates opening during
  reset (runs/survivors-1.0.rst). The release run at 95b5e44 predates the windows and the check,
  so its sign-offs read 26 of 30 and 18 of 20, and its `make check-all`
  has no gate-idle check; at the head, `--only gatesim` also passes with the
  new bench on the release run's netlists (22 of 22).

