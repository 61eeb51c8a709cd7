# Leda-SIC

Leda-SIC is the MUST superposition cancellation engine of a handset LTE modem.
It rebuilds the far user's QPSK signal from the far user's decoded code block
(turbo re-encoding, rate matching and scrambling), cancels it through the
channel on two receive antennas, combines the residual and demaps the near
user's layer (QPSK, 16QAM or 64QAM) into 6-bit LLRs. It is one flat block,
`leda_sic`, on ASAP7 at 1.0 GHz, with seven SRAM macros, and a kit-update ECO
of it, `leda_sic_eco`.

![Routed block](runs/routed.png)

Release 1.0 has **not** been made. Where things stand:

- **The frozen block is built from a clean checkout.** `make signoff` ran in
  a fresh clone with an empty `build/` (run `base`, checkout of 877b264,
  fast-forwarded to 81de38a during global placement, before any changed file
  was read; runs/closure.rst). It built synthesis to GDS in 3 h 37 min (01:31 to 05:08 UTC) and
  ran `signoff run --record` in full. Every check passed except one item: the
  pending row of the earlier hold miss, which this build no longer has, so
  sign-off read SIGNOFF FAIL and asked for the row's removal. With the row
  removed (86a6f6b), `signoff run --record` on the same build, in the same
  clone fast-forwarded to 7734c1c, reads **SIGNOFF PASS** (28 groups
  passed, 44 minutes).
- **The kit-update ECO** ran on the routed `ijkl` block (the frozen RTL with
  the same placement and tree as `base`), not yet on the `base` build:
  0 banned instances, 0 router markers, and `signoff run
  signoff/leda_sic_eco.toml --record` (at commit f0c5a6b and later, with the
  gate-level reference that `scripts/eco_netlist.py` writes) reads
  **SIGNOFF PASS** under the updated kit (29 groups passed, 36 minutes;
  runs/eco-kit-update.rst). The ECO of the `base` build itself has not
  been run.
- **Open:** the plan's own clock-tree targets (register insertion 457 ps and
  skew 99 ps at SS against 300 ps and 40 ps; three hand-built trees tried,
  runs/clock-tree.rst), which `make check-all` fails and
  `signoff/pending` lists; one `make signoff` from a clean checkout that
  builds both levels with the current commit; `signoff run --release`.

## RTL freeze

The RTL was frozen at commit ca6288d. Since then `rtl/` changed twice, in
checks only. Commit c4d3845 gave each clock gate an assertion that its gated
clock runs only with work for its unit, because the bench could not see a
gate held open at the ports, and two such mutants survived. The next change
guards every assertion: each unit's checks start only once it has been in
reset on an edge of its clock, since from a random start, before the first
reset, a check could fire on state that means nothing (found by reasoning;
no run has shown such a firing). The guard is read by
simulation only (inside `ifndef SYNTHESIS`, the flag set by the pass action
of an always-true assertion), so that sign-off's design check finds no code
outside the checks that one tool reads and another does not. The flow's
synthesis of the guarded RTL (variant `guard2`) gives a netlist identical to
that of the `base` run once the source-line attributes are stripped (same
MD5; the frozen RTL of ca6288d itself was not compared); sign-off's design, bench
and coverage groups pass on it (lines 99.7%, branches 98.8%). The frozen
outline is:

| Item | Value |
|---|---|
| Die | 269.892 x 192.780 um (1.400:1), 52,030 um2 |
| Core | 265.896 x 189.000 um |
| Macros | seven, in one row flush with the north core edge |

## Targets and results

Figures of the frozen block are from the `base` run's full `signoff run`
(build of 81de38a in a clean clone, judged at 7734c1c; `runs/signoff.csv`); those of the ECO
from its own sign-off on `ijkl` (ECO of 6e088a3).

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, OCV | setup slack >= 0 at 1.0 ns | +56.0 ps in `func` | `base` (81de38a), sign-off |
| Setup margin for the kit update (plan) | >= 40 ps at SS | +56.0 ps | `base` (81de38a), sign-off |
| Setup, other corners and modes | >= 0 | `func` TT +224.3, FF +295.1; `shift` SS +546.0, TT +659.3, FF +720.5 ps | `base` (81de38a), sign-off |
| Hold at SS, TT and FF | >= 0 | SS +22.0, TT +15.0, FF +3.6 ps, both modes | `base` (81de38a), sign-off |
| Register port clock | 100 MHz, asynchronous | constrained, crossings pass | `base` (81de38a), sign-off |
| Port budgets | 450, 500, 400 ps and 4 ns | held; port skew 35.1 ps at SS against 50 ps | `base` (81de38a), sign-off |
| Throughput `alloc_cycles` | <= 7,300 | 7,180 | `base` (81de38a), sign-off bench group |
| Latency `far_to_llr_cycles` | <= 6,200 | 6,176 | `base` (81de38a), sign-off bench group |
| Coverage of lines and branches | >= 90% | 99.7% and 98.75% | `base` (81de38a), sign-off coverage group |
| Mutants caught | 26 of 30, 14 of 20 | 26 of 30 (86.7%), 18 of 20 of control (90%) | `base` (81de38a), sign-off mutants group |
| SLVT share | <= 35% (plan 30%) | 13.0% of 120,857 cells in the final layout; 15.1% placed | `make check-all` in the `base` run (81de38a) |
| Die aspect | 1.386 to 1.414 | 1.400 (269.892 x 192.780 um) | `base` (81de38a), sign-off goals |
| Die area (frozen outline) | <= 52,100 um2 | 52,030 um2 | `base` (81de38a), sign-off goals |
| Cells | about 50,000 placed (requirements' estimate); about 105,000 synthesized (corrected plan, doc/plan.rst) | 104,131 synthesized, 120,857 in the final layout | `base` (81de38a), sign-off |
| Static IR drop | <= 3% per rail | at most 1.17% (8.2 mV), static, at the 165 VDD and 180 VSS bump feed points | `base` (81de38a), sign-off |
| Power | | 59.0 mW from the workload at TT, 45.8 mW of it the macros' own figures, 1.2 mW leakage | `base` (81de38a), sign-off |
| Clock-pin slew | <= 60 ps at TT (sign-off) | 41.7 ps at worst | `base` (81de38a), sign-off |
| Clock tree at SS (plan's own) | register skew <= 40 ps, insertion <= 300 ps, each SRAM within 20 ps of its designed offset | register insertion 457.1 ps, register skew 99.0 ps; SRAMs within 20 ps; **not met** (pending) | `make check-all` in the `base` run (81de38a) (OpenRCX); runs/clock-tree.rst |
| Global routing | no overflow | 0 overflow | `base` (81de38a) |
| Detailed routing | no marker | 0 router markers (53 minutes at 8 threads) | `base` (81de38a), sign-off routing check |
| DRC, LVS | clean | DRC 0 violations (113,564 markers in rules that stock blocks also break, not judged); LVS passes | `base` (81de38a), sign-off |
| Electrical | Liberty and SDC limits | pass at SS, TT and FF in both modes; fanout at most 32 in the flow | `base` (81de38a), sign-off |
| Project checks (`make check-all`) | each passes | four-state reset (RTL, synthesized and final netlists), scan shift through all 9 chains (10,560 flops) and SLVT pass; the clock report fails on the plan's targets (row above); `make check-all-fails` passes, each check failing on its broken input; the flow checks and the floorplan check's failure pass | `base` (81de38a) run |
| Full sign-off of `leda_sic` | SIGNOFF PASS | **SIGNOFF PASS** (28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record), from `signoff run` on the `base` build once the stale pending row was out; the run inside `make signoff` read SIGNOFF FAIL on that row alone | `base` (81de38a) |
| Kit-update ECO (R7) | no banned instance; setup at SS with OCV, hold at SS and FF, both modes, SLVT <= 35%, IR <= 3%, M1 to M7, DRC, LVS under the updated kit | 0 banned instances (113 replaced in place, 145 cells added, none moved); setup at SS +40.0 ps with OCV, hold +6.6 ps (FF), both modes; DRC, LVS, IR, routing, electrical and the frozen check (outline, ports, pins and order, placement, clock tree) pass; SLVT 13.0% of 120,948 cells, four-state and scan shift pass (`make eco-checks`); the clock report fails as on the frozen block, with `grid_h0` 20.9 ps off its designed offset; verdict: **SIGNOFF PASS** (29 passed; not applicable: antenna, rebuilt, levels, faults, record) | `make eco ECO_FROM=ijkl` (6e088a3), `signoff run signoff/leda_sic_eco.toml` (f0c5a6b), `make eco-checks` |

The hold miss of the `ijkl` block (-0.9 ps at FF on `dec_data[42]`) had its
cause in the global-route stage: its repair ended at its 20 ps margin, and
the legalization and incremental route after it left 51 endpoints under the
margin. `flow/global_route_post.tcl` repairs hold once more on the final
global-route parasitics (54 buffers in the `base` run), and the clean build
holds hold at every corner. Setup at SS went from +37.3 ps (`efgh`) to
+56.0 ps, and the slew miss of `efgh` closed with fanout bounded at 32 and
slew repaired 30% under its limit (runs/closure.rst).

LANES is 2, the smallest legal value, and still gives about twice the
estimated cell count, because the datapath's sixteen 16-bit products per RE
and the scale products dominate. doc/plan.rst gives the measured cell count
of every unit (run `units`). The picture is the routed `base` block, from
the flow's final report image of the routing (the power grid left out): the
macro row stands along the north edge with `cb_int` four rows under
`cb_nat` at the east end, the stream pins along the south edge, and the SRAM
pin channels carry the densest wiring.

Closed: the specification, reference model, RTL (frozen), testbench (bench,
coverage and mutants pass), constraints, the flow from synthesis to GDS with
its ECO stage (CI runs it through placement on every landing), the hand-off
views (`make views`, built for `ijkl` and its ECO), the integration guide,
and the kit-update ECO stage. Open: the plan's clock-tree targets, one
clean-checkout `make signoff` of both levels at one commit, and the release.

## Using the repository

You need the tools installed on the machine: `signoff` (the project's
sign-off command, version 1.6), OpenROAD-flow-scripts in `$FLOW_HOME` with its
ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog, OpenROAD
and Python 3 with NumPy. Make `build/` a link to a scratch folder if you like.

| Command | What it does |
|---|---|
| `make ci` | the test command: model checks, the sign-off function groups, synthesis through placement, the early sign-off, the flow checks and the floorplan check (about 45 minutes on a clean clone at 8 threads) |
| `make model-check` | the reference model's own checks and a regeneration of the test cases |
| `make signoff-function` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make place` | synthesis, floorplan, scan flops, placement and chain stitching |
| `make cts`, `make grt`, `make route`, `make final` | clock trees with repair, global routing with repair, detailed routing and fill followed by the ECO on the routed database (`flow/eco.tcl`: hold and setup with the extracted wires, incremental routing), the final netlist and reports |
| `make gds` | the stream, and the copies under `build/leda_sic` that sign-off reads |
| `make signoff` | both levels from a clean checkout: the frozen block to GDS, then two branches side by side: `signoff run signoff/leda_sic.toml --record` in full, the project's own checks and the views of the frozen block; and the kit-update ECO on it, `signoff run signoff/leda_sic_eco.toml --record`, the own checks on the ECO database (`make eco-checks`), the banned-cell check failing on the frozen block and the ECO's views; fails if any part fails (logs in `build/signoff/logs`) |
| `make release` | `signoff run --release` on both levels, after `make signoff` |
| `make check` | constraints, macros, supplies and legality on the placed database |
| `make ir` | static drop at the bump feed points on the placed database |
| `make kit-update`, `make kit-trial` | the updated copy of the kit for the ECO under build/kit_update, and a routed database timed under it by unit |
| `make check-all`, `make check-all-fails` | the project's own scripts (four-state reset, scan shift, clock tree against the plan's definition, SLVT share, gated clocks idle in the bench's idle windows), and each of them failing on a broken input |
| `make views`, `make views-check-fails` | the hand-off views of a routed block (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode) under build/views, held to each other by `scripts/check_views.py` |
| `make eco ECO_FROM=VARIANT`, `make eco-banned-fails` | the kit-update ECO of a routed block under build/eco, and the banned-cell count failing on the frozen block |
| `make eco-picture ECO_FROM=VARIANT` | the picture of the ECO block at the top of this file (`runs/eco.png`), drawn by OpenROAD's offscreen viewer |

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

- `make signoff` now builds both levels (the frozen block, then the
  kit-update ECO on it, its sign-off, the own checks on both and the views of
  both), but it has not yet run through in one clean checkout at one commit.
  The `base` run covered the frozen level (its Makefile was that of
  877b264); the ECO level was run on `ijkl`.
- `make signoff` fails at the end as long as `make check-all` fails on the
  clock report, which it does on both levels; under the updated kit the ECO
  also reads `grid_h0` 20.9 ps off its designed SRAM offset (limit 20 ps).
- The incremental detailed route of the kit ECO did not serve on `ijkl`
  (four stops on DRT-1231 and 552 markers that 64 iterations did not clear),
  so the stage routes every signal net again on the incremental global
  route's guides: 76 minutes at 5 threads, with every cell kept in place
  (runs/eco-kit-update.rst).
- The global-route hold repair takes 1 h 30 min for 8,002 endpoints.
- The clock tree: the tree builder's depth (11.7 cells a path), its own
  balancing buffers and the spread of the gated groups set 457 ps of
  insertion and 99 ps of register skew. Three hand-built trees were tried at
  the tree stage (runs `tree1`, `tree2`, `tree3`, local branch
  `trial/clock-tree2`); the best, `tree3` (gates cloned by region, an
  equal-depth SLVT tree), read 334.7 ps and 37.3 ps on the flow's M5 wire
  model and 2,863 hold buffers instead of 7,097, but none was routed, and
  its gate clones have not been through equivalence or scan checks.
- The hand-off models ask for less input hold than sign-off holds the block
  to: sign-off's smallest FF input hold slack on the frozen block is 6.2 ps
  at `chan_data[89]`, where the FF model leaves 55 ps of room (ECO: 8.2 ps
  and 59 ps). The 5% OCV derate on the two clock paths accounts for at most
  about 25 ps of that; the rest is not traced (doc/integration.rst).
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
  two beats are written in one cycle, which LANES = 2 never does (not
  proved).
- `flow/config.mk` says ABC_AREA = 1 selects a delay-driven script; the
  synthesis log names it ORFS's area script. The comment was left, since
  editing it reruns the floorplan (the placement stamps read that part of
  the file).
