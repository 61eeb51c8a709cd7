# Leda-SIC

Leda-SIC is the MUST superposition cancellation engine of a handset LTE modem.
It rebuilds the far user's QPSK signal from the far user's decoded code block
(turbo re-encoding, rate matching and scrambling), cancels it through the
channel on two receive antennas, combines the residual and demaps the near
user's layer (QPSK, 16QAM or 64QAM) into 6-bit LLRs. It is one flat block,
`leda_sic`, on ASAP7 at 1.0 GHz, with seven SRAM macros, and the kit-update
ECO of it, `leda_sic_eco`, which is the block that ships.

![The ECO block, routed](runs/eco.png)

The picture is the routed ECO block of the release run, cells and signal
wiring without the supply nets (`make eco-picture`): the seven SRAMs in a
row along the north edge, the stream pins along the south edge.

## Release 1.0

Release 1.0 is the design at commit 95b5e44 as built and judged by one
`make signoff` from a clean checkout (runs/release-1.0.rst): synthesis to
GDS of the frozen block, its full sign-off, the kit-update ECO on its
routed database, the ECO's full sign-off under the updated kit, the
project's own checks on both, and the hand-off views of both, in
6 h 8 min of wall time (07:58 to 14:06 UTC).

- **Frozen block `leda_sic`: SIGNOFF PASS** (`signoff run
  signoff/leda_sic.toml --record`, 28 groups passed).
- **Kit-update ECO `leda_sic_eco`: SIGNOFF PASS** under the updated kit
  (`signoff run signoff/leda_sic_eco.toml --record`, 29 groups passed):
  113 banned instances replaced, 134 cells added, none moved,
  no banned instance left.
- **Release bars (`make release`): SIGNOFF PASS on both levels**, run on the
  release run's own build and judged at f463e8a (frozen level 29 passed,
  ECO 30 passed, 20:04 to 21:10 UTC; runs/release-1.0.rst).
- **Own checks:** on both levels the four-state reset check, scan shift through all 9 chains (10,560 flops) and the SLVT share pass, and each check fails on its broken input; the clock report fails on the plan's targets (Open, below); the banned-cell count passes on the ECO and fails on the frozen block as it should; the views of both levels were built and held to each other.
- **Open:** the plan's own clock-tree targets (register insertion and
  skew at SS, 457.1 ps and 99.0 ps on the frozen block against 300 ps and 40 ps), which `signoff/pending` lists after three
  hand-built trees (runs/clock-tree.rst); `make signoff` therefore ends
  with FAIL on the clock report of both levels.

Later commits change the bench, the RTL's assertions and the documents,
not the design: the flow's synthesis of the RTL at 95b5e44 and at
the head gives the same netlist (same MD5 without source-line attributes),
and the function groups of sign-off pass at the head (RTL freeze, Open
items).

## Release 1.1 (in progress)

Release 1.1 replaces the tree builder's clock tree by a designed one
(doc/plan.rst, Clocks and test, Release 1.1 tree): the 65 clock gates
cloned by region (562 gates and clones), an equal-depth SLVT tree above
them, a repeated spine from the clock pin and the SRAMs on a branch of their
own, with a 60 ps clock-path slew limit in both mode constraints. The flow
builds it by default from commit c23efe4; `CLOCK_TREE=builder` builds
release 1.0's tree, and release 1.0 itself is built from its commit.

Its candidate, attempt E (runs/clock-tree-1.1.rst), routed, reads 267.1 ps
of register insertion and 31.5 ps of register skew at SS on extracted
parasitics (release 1.0: 457.1 and 99.0 ps), every SRAM within 13.2 ps of
its designed offset and every clock pin at most 57.9 ps. Its tree and
global-route stages insert 4,085 and 277 hold buffers (release 1.0: 7,102
and 8,031) and the global-route stage takes 26 minutes (1 h 57 min). In
sign-off it passes 27 groups and misses only one hold path at FF,
`scan_in[7]` into the first flop of its chain, by 5.3 ps: sign-off reads
some clock gates 17 ps slower at FF than the flow does, so the routed hold
stage now holds input-port paths into gated registers 15 ps above its
margin (`flow/port_hold.tcl`). E ends with 109,539 cells (120,857),
14,614 um2 of cell area (15,278) and 63.1 mW at TT (59.0; the clock part
7.9 mW against 3.3). Its kit-update ECO stopped at filler placement on 9
RVT delay cells that its routed hold stage had chosen from the don't-use
list; that stage now sets the flow's don't-use cells, and the SLVT check
fails on any such cell. A clean-checkout `make signoff` of release 1.1 (runs/clock-tree-1.1.rst,
The release run) repeated E through detailed routing; with the port margin
its frozen block passed 22 sign-off groups with none failed by the time of
writing, slack among them (setup +57.4 ps at SS, hold +27.7 / +12.0 / +1.9
ps at SS / TT / FF in both modes), and the clock report reads 268.5 ps and 32.6 ps at SS with
every SRAM within 12.8 ps of its offset. That run did not finish: neither
level of release 1.1 has a complete sign-off or release bars yet, so the
table below is still release 1.0's.

## RTL freeze

The RTL was frozen at commit ca6288d. Since then `rtl/` changed twice, in
checks only. Commit c4d3845 gave each clock gate an assertion that its gated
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
and coverage groups pass on it (lines 99.7%, branches 98.8%). The frozen
outline is:

| Item | Value |
|---|---|
| Die | 269.892 x 192.780 um (1.400:1), 52,030 um2 |
| Core | 265.896 x 189.000 um |
| Macros | seven, in one row flush with the north core edge |


## Targets and results

Every figure is from the release run (runs/release-1.0.rst): commit
95b5e44, variant `base`; the frozen block's from `signoff run
signoff/leda_sic.toml`, the ECO's from `signoff run
signoff/leda_sic_eco.toml` under the updated kit, both with `--record`
(`runs/signoff.csv`), and the project's checks from `make check-all` and
`make eco-checks` in the same run. Times in ps at the corner named; SS is
0.63 V and 100 C, with OCV.

| Target | Required | `leda_sic` (frozen, installed kit) | `leda_sic_eco` (updated kit) |
|---|---|---|---|
| Core clock at SS with OCV | setup slack >= 0 at 1.0 ns | +56.0 ps in `func` | +27.7 ps in `func` |
| Setup margin for the kit update (plan) | >= 40 ps at SS on the frozen block | +56.0 ps | (lost 28.3 ps in the ECO) |
| Setup, other corners and modes | >= 0 | `func` TT +224.3 ps, FF +295.1 ps; `shift` SS +546.0 ps, TT +659.3 ps, FF +720.5 ps | `func` TT +212.7 ps, FF +285.6 ps; `shift` SS +535.1 ps, TT +651.9 ps, FF +714.9 ps |
| Hold at SS, TT and FF, both modes | >= 0 | SS +22.0 ps, TT +15.0 ps, FF +3.6 ps (`func`); `shift` SS +22.0 ps, TT +15.0 ps, FF +3.6 ps | SS +25.1 ps, TT +17.3 ps, FF +7.2 ps (`func`); `shift` SS +25.1 ps, TT +17.3 ps, FF +7.2 ps |
| Register port clock | 100 MHz, asynchronous | constrained, crossings pass | constrained, crossings pass |
| Port budgets | 450, 500, 400 ps and 4 ns | held; port skew 35.1 ps at SS against 50 ps | held; port skew 37.2 ps |
| Throughput `alloc_cycles` | <= 7,300 | 7,180 (bench group) | 7,180 |
| Latency `far_to_llr_cycles` | <= 6,200 | 6,176 | 6,176 |
| Coverage of lines and branches | >= 90% | 99.7% and 98.8% | 99.7% and 98.8% |
| Mutants caught | 26 of 30, 14 of 20 | 26 of 30 (86.7%), 18 of 20 of control (90%); 27 of 30 and 18 of 20 in the release bars with the bench's idle windows, survivors 10, 94 and 108 shown unreachable (runs/survivors-1.0.rst) | 26 of 30 (86.7%), 18 of 20 (90%); 27 of 30 and 18 of 20 in the release bars |
| SLVT share | <= 35% (plan 30%) | 13.0% of 120,857 cells in the final layout (`make check-all`) | 13.0% of 120,991 cells (`make eco-checks`) |
| Die aspect and area (frozen outline) | 1.386 to 1.414; <= 52,100 um2 | 1.400 (269.892 x 192.780 um), 52,030 um2 | the same outline (frozen check) |
| Cells | about 50,000 placed (requirements' estimate); about 105,000 synthesized (corrected plan, doc/plan.rst) | 104,131 synthesized, 120,857 in the final layout | 120,991 in the final layout |
| Static IR drop | <= 3% per rail | 1.17% (8.2 mV) at worst, at the 165 VDD and 180 VSS bump feed points | 1.07% (7.5 mV) |
| Power | | 59.0 mW from the workload at TT, 45.8 mW of it the macros' own figures, 1.2 mW leakage | 59.2 mW, leakage 1.2 mW |
| Clock-pin slew | <= 60 ps at TT (sign-off) | 41.7 ps at worst | 43.6 ps |
| Clock tree at SS (plan's own) | register skew <= 40 ps, insertion <= 300 ps, each SRAM within 20 ps of its designed offset | register insertion 457.1 ps, register skew 99.0 ps; every SRAM within 20 ps of its designed offset (`grid_h0` 19.5 ps off); **not met** (pending) | register insertion 470.5 ps, register skew 103.3 ps; `grid_h0` 21.2 ps off its designed offset (limit 20 ps), the other SRAMs within 20 ps; **not met** (pending) |
| Global and detailed routing | no overflow, no marker | 0 overflow, 0 router markers | every signal net routed again in detail on the incremental global route's guides, 51,573 nets with new wiring (sign-off's count), 0 router markers |
| Signals on M1 to M7 (ECO) | | | 0 nets above M7 (sign-off routing check) |
| DRC, LVS | clean | DRC 0 violations (113,564 markers in rules that stock blocks also break, not judged); LVS passes | DRC 0 violations; LVS passes |
| Electrical | Liberty and SDC limits | pass at SS, TT and FF in both modes | pass at SS, TT and FF in both modes |
| Banned instances (R7) | none | (the frozen block holds 113 (all AOI221x1); `make eco-banned-fails` fails on it) | 0 (`make eco-banned`; sign-off's cell LEF holds none of them) |
| Cells changed by the ECO | outline, pins, pin order and macros kept | | 113 resized in place (the banned cells), 134 added, 0 removed, 0 moved; the frozen check passes |
| Project checks | each passes | four-state reset (RTL, synthesized and final netlists), scan shift through all 9 chains (10,560 flops), SLVT pass; the clock report fails (row above); each check fails on its broken input (`make check-all-fails` passes); the flow checks and the floorplan check (120 passed) pass, and the floorplan check fails on broken settings | four-state reset (RTL, synthesized and ECO netlists), scan shift through all 9 chains, SLVT and banned-cell count pass (`make eco-checks`); the clock report fails (row above); the banned-cell count fails on the frozen block as it should (`make eco-banned-fails`) |
| Hand-off views | built and held to each other | built (`make -j3 views`, about 6 minutes), views check passes; LEF and netlist identical to those the integration guide was read from. The release's models were optimistic against sign-off (55.5 ps of FF hold room at `chan_data[89]` against 6.2 ps of slack); the models of the guide, written later from the same database with the views files of fc51a94, carry the block's own timing (`scripts/views_margin.py`) and the views check holds every arc to it within 1 ps | the same (8.2 ps of slack against 58.6 ps of room before the margins) |
| Full sign-off | SIGNOFF PASS | **SIGNOFF PASS** (28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record) | **SIGNOFF PASS** (29 passed; not applicable: antenna, rebuilt, levels, faults, record) |
| Release bars (`make release`, same build, judged at f463e8a) | SIGNOFF PASS, nothing open | **SIGNOFF PASS** (29 passed, record within tolerance) | **SIGNOFF PASS** (30 passed) |


The frozen block of the release run is the clean build `base` of
runs/closure.rst again, step for step: the same netlists, buffers and
layout (klayout finds the two streams the same), and the same sign-off
figures to the last digit. Against the `efgh` block that the closure
started from, hold at FF went from -2.5 ps to +3.6 ps (a hold pass on the
final global-route parasitics, `flow/global_route_post.tcl`), the slew miss
closed with fanout bounded at 32 and slew repaired 30% under its limit, and
setup at SS went from +37.3 ps to +56.0 ps (runs/closure.rst). Under the
updated kit the ECO keeps +27.7 ps of setup at SS and
+7.2 ps of hold at FF (runs/release-1.0.rst,
runs/eco-kit-update.rst).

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
| `make ci` | the test command: model checks, the sign-off function groups beside synthesis through placement, the early sign-off, the flow checks and the floorplan check (34.1 minutes on a clean clone at 8 threads; CI time below) |
| `make model-check` | the reference model's own checks and a regeneration of the test cases |
| `make signoff-function` | `signoff run --only lock,design,bench,coverage,mutants` |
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

What fails stands in `signoff/pending`, a row with its figure and cause: the
clock tree's register skew and insertion against the plan's 40 ps and
300 ps. Known weaknesses and work not done:

- `make signoff` fails at the end as long as `make check-all` fails on the
  clock report, which it does on both levels. Under the updated kit the ECO also reads `grid_h0` 21.2 ps off its designed SRAM offset at SS (limit 20 ps); the frozen block has it 19.5 ps off.
- The kit ECO routes every signal net again on the incremental global
  route's guides (51.3 minutes at 8 threads in the release run), because
  the incremental detailed route did not serve on `ijkl` (four stops on
  DRT-1231 and 552 markers that 64 iterations did not clear;
  runs/eco-kit-update.rst). Every cell stays in place.
- The global-route stage takes 1 h 57 min, most of it the hold repair of
  8,002 endpoints (7,977 buffers), the price of the clock tree's skew.
- The clock tree: the tree builder's depth (11.7 cells a path), its own
  balancing buffers and the spread of the gated groups set 457 ps of
  insertion and 99 ps of register skew in release 1.0. Release 1.1's
  designed tree meets the plan's targets on attempt E's routed block
  (Release 1.1 above); what stays open for it is listed at the end of
  runs/clock-tree-1.1.rst: the clean-checkout `make signoff` and `make
  release` of both levels, the tree under the updated kit, the second
  detailed route that the routed hold stage costs, the clock power (+4.6 mW
  at TT), and why sign-off reads some clock gates slower at FF than their
  Liberty table.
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
- Scan chains run across gated groups, whose clocks differ by up to 80 ps,
  so the shift paths take hold buffers (runs/clock-tree.rst).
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
  LANES = 3 the two-beat write happens (the bench has no LANES = 3 run).
  The sequencer's length check relies on its clock gates opening during
  reset (runs/survivors-1.0.rst). The release run at 95b5e44 predates the windows and the check,
  so its sign-offs read 26 of 30 and 18 of 20, and its `make check-all`
  has no gate-idle check; at the head, `--only gatesim` also passes with the
  new bench on the release run's netlists (22 of 22).
- `flow/config.mk` says ABC_AREA = 1 selects a delay-driven script; the
  synthesis log names it ORFS's area script. The comment was left, since
  editing it reruns the floorplan (the placement stamps read that part of
  the file).

