# Leda-SIC

Leda-SIC is the MUST superposition cancellation engine of a handset LTE modem.
It rebuilds the far user's QPSK signal from the far user's decoded code block
(turbo re-encoding, rate matching and scrambling), cancels it through the
channel on two receive antennas, combines the residual and demaps the near
user's layer (QPSK, 16QAM or 64QAM) into 6-bit LLRs. It is one flat block,
`leda_sic`, on ASAP7 at 1.0 GHz, with seven SRAM macros.

![Routed block](runs/routed.png)

The block is **not signed off**. The full `signoff run` of the routed `ijkl`
block passes every check but one: hold at FF misses by 0.9 ps on 1 of 22,467
endpoints (the input `dec_data[42]` into its port register), in both modes.
It stands in `signoff/pending` with its cause (runs/closure.rst). The FF
slew miss and the setup margin for the kit update that the `efgh` block
left are closed. The plan's own clock-tree targets (register skew 40 ps,
insertion 300 ps) are not met. The table gives every target with its latest
figure and the run that gave it.

## RTL freeze

The RTL was frozen at commit ca6288d. Since then `rtl/` changed once, in
assertions only (commit c4d3845): each clock gate got an assertion that its
gated clock runs only with work for its unit, because the bench could not
see a gate held open at the ports, and two such mutants survived. The flow's
synthesis of the changed RTL gives the same 93,506 cells of 93 types as the
frozen RTL, and the same netlist once the source-line attributes are left
out. The `ijkl` block was built from the frozen RTL itself. The frozen
outline is:

| Item | Value |
|---|---|
| Die | 269.892 x 192.780 um (1.400:1), 52,030 um2 |
| Core | 265.896 x 189.000 um |
| Macros | seven, in one row flush with the north core edge |

## Targets and results

The `ijkl` run is the frozen RTL (ca6288d) on the placed database of
`efgh`, whose placement (flow of 620ecc3) CI rebuilt exactly (+54.14 ps) in
clean-clone runs of 620ecc3 and a575a95. Its clock tree, global route,
detailed route and ECO are those of commit 9970e7e with the ECO stage of
bd31924, run by `make signoff FLOW_VARIANT=ijkl` in a checkout of bd31924
holding the RTL of ca6288d; they have not been rebuilt from a clean
checkout. Sign-off figures are from its full `signoff run`
(runs/closure.rst, build/signoff_ijkl).

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, OCV | setup slack >= 0 at 1.0 ns | +57.9 ps at SS in `func` (sign-off); +54 ps after placement (ideal clocks), TNS 0 | `ijkl` routed block (flow of 9970e7e, ECO of bd31924), sign-off; `efgh` placement (flow of 620ecc3), the same placed figure in the CI runs of 620ecc3 and a575a95 |
| Setup margin for the kit update (plan) | >= 40 ps at SS | +57.9 ps | `ijkl` routed block (flow of 9970e7e, ECO of bd31924), sign-off |
| Setup, other corners and modes | >= 0 | `func` TT +223.6, FF +294.8; `shift` SS +546.6, TT +659.7, FF +720.9 ps | `ijkl` routed block (flow of 9970e7e, ECO of bd31924), sign-off |
| Hold at SS, TT and FF | >= 0 | SS +8.2, TT +5.0, **FF -0.9 ps** (1 of 22,467 endpoints), both modes; not met | `ijkl` routed block (flow of 9970e7e, ECO of bd31924), sign-off |
| Register port clock | 100 MHz, asynchronous | constrained, crossings pass | `ijkl` routed block (flow of 9970e7e, ECO of bd31924), sign-off |
| Port budgets | 450, 500, 400 ps and 4 ns | held; sign-off's clocks check passes (port skew 36.2 ps at SS against 50 ps) | `ijkl` routed block (flow of 9970e7e, ECO of bd31924), sign-off |
| Throughput `alloc_cycles` | <= 7,300 | 7,180 | bench `+test=workload`; sign-off bench group, `ijkl` run (bd31924 with the RTL of ca6288d) |
| Latency `far_to_llr_cycles` | <= 6,200 | 6,176 | every bench run; sign-off bench group, `ijkl` run (bd31924 with the RTL of ca6288d) |
| Coverage of lines and branches | >= 90% | 99.7% and 98.4% | sign-off coverage group, `ijkl` run (bd31924 with the RTL of ca6288d) |
| Mutants caught | 26 of 30, 14 of 20 | pass: 26 of 30 (86.7%), 18 of 20 of control (90%) | sign-off mutants group, `ijkl` run (bd31924 with the RTL of ca6288d) |
| SLVT share | <= 35% (plan 30%) | 13.0% of 120,803 cells in the final layout; 15.1% placed | `make check-all` on the `ijkl` block (bd31924); `efgh` placement (flow of 620ecc3) |
| Die aspect | 1.386 to 1.414 | 1.400 (269.892 x 192.780 um) | `efgh` floorplan (flow of 620ecc3); sign-off goals, `ijkl` run (bd31924) |
| Die area (frozen outline) | <= 52,100 um2 | 52,030 um2 | sign-off goals, `ijkl` run (bd31924 with the RTL of ca6288d) |
| Utilization at the floorplan | 52% | 52.1% | `efgh` floorplan (flow of 620ecc3) |
| Cells | about 50,000 placed (requirements' estimate); about 105,000 synthesized (corrected plan, doc/plan.rst) | 104,138 synthesized (flat), 102,529 placed, 120,803 in the final layout | `efgh` synthesis and placement (flow of 620ecc3); `ijkl` sign-off (bd31924) |
| Static IR drop | <= 3% per rail | VDD 1.17% (8.2 mV), VSS 0.84% (5.9 mV), static, at the 165 VDD and 180 VSS bump feed points | `ijkl` routed block (flow of 9970e7e, ECO of bd31924), sign-off |
| Power | | 59.0 mW from the workload at TT, 45.8 mW of it the macros' own figures, 1.2 mW leakage | `ijkl` routed block (flow of 9970e7e, ECO of bd31924), sign-off |
| Clock-pin slew | <= 60 ps at TT (sign-off) | 40.0 ps at worst; clocks check passes | `ijkl` routed block (flow of 9970e7e, ECO of bd31924), sign-off |
| Clock tree at SS (plan's own) | register skew <= 40 ps, insertion <= 300 ps, each SRAM within 20 ps of its designed offset | register insertion 457.3 ps, register skew 100.0 ps; SRAMs within their 20 ps (`grid_h0` 19.9 ps off, after the ECO's tap swap); not met | `make check-all` on the routed `ijkl` block (bd31924, OpenRCX); runs/clock-tree.rst |
| Global routing | no overflow | 0 overflow, 14.75% of M2 to M7 used | `ijkl` global routing (flow of 9970e7e) |
| Detailed routing | no marker | 0 router markers in 52 minutes at 8 threads; sign-off's routing check passes | `ijkl` detailed route (flow of 9970e7e), sign-off (ECO of bd31924) |
| DRC, LVS | clean | DRC 0 violations (113,502 markers in rules that stock blocks also break, not judged); LVS passes | `ijkl` routed block (flow of 9970e7e, ECO of bd31924), sign-off |
| Electrical | Liberty and SDC limits | pass at SS, TT and FF in both modes; fanout at most 32 in the flow | `ijkl` routed block (flow of 9970e7e, ECO of bd31924), sign-off |
| Project checks (`make check-all`) | each passes | four-state reset, scan shift through all 9 chains (10,560 flops) and SLVT pass; the clock report fails on the plan's targets (row above) | `make signoff FLOW_VARIANT=ijkl` (bd31924 with the RTL of ca6288d) |
| Full sign-off (`signoff run`, both modes, SS, TT, FF) | SIGNOFF PASS | SIGNOFF FAIL as run, only through the electrical pending row of `efgh`, whose check passed; that row is out, and slack (FF hold, 0.9 ps on 1 endpoint) stands open | `ijkl` routed block (flow of 9970e7e, ECO of bd31924), runs/closure.rst |
| Kit-update ECO (R7) | no banned instance, timing met under the updated kit | on `efgh`: 0 banned instances (113 AOI221x1 replaced), 0 router markers, setup SS +15.1 ps and hold FF +7.5 ps under the updated kit (own timing, OpenRCX); the stage stopped on one slew miss that `efgh` already had; not signed off | `make eco ECO_FROM=efgh` (flow of 7655cfa on the `efgh` block), runs/eco-kit-update.rst |

The fixes of the `ijkl` run came from measuring on `efgh` how each
endpoint's slack and each large net's slew moved from the global route's
estimate to the routed wires (runs/closure.rst): fanout is bounded at 32 and
slew repaired 30% under its limit after the tree; the global-route repair
takes 20 ps of hold margin and 35 ps of setup margin; and the ECO speeds an
SRAM's own clock taps where the inputs of that SRAM miss hold with no data
cell to swap. They took setup at SS from +37.3 to +57.9 ps, the worst slew
from 324.8 ps to inside the limit, and FF hold from -2.5 ps on 6 endpoints
to -0.9 ps on 1, for 7,977 more hold buffers (120,803 cells in the final
layout against 112,931).

LANES is 2, the smallest legal value, and still gives about twice the
estimated cell count, because the datapath's sixteen 16-bit products per RE
and the scale products dominate. doc/plan.rst gives the measured cell count
of every unit (run `units`). The picture is the routed `ijkl` block, from
the flow's final report image of the routing (the power grid left out): the
macro row stands along the north edge with `cb_int` four rows under
`cb_nat` at the east end, the stream pins along the south edge, and the SRAM
pin channels carry the densest wiring.

Closed: the specification, reference model, RTL (frozen), testbench (bench,
coverage and mutants pass), constraints, and the flow from synthesis to GDS
with an ECO stage, which CI runs through placement on every landing; the
hand-off views (`make views`) and the integration guide. Open: the FF hold
miss above, the plan's clock-tree targets, the kit-update ECO on the frozen
block and its sign-off, and a `make signoff` from a clean checkout.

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
| `make signoff` | both levels from a clean checkout: the frozen block to GDS, `signoff run signoff/leda_sic.toml --record` in full and the project's own checks; then the kit-update ECO on it, `signoff run signoff/leda_sic_eco.toml --record`, the own checks on the ECO database (`make eco-checks`) and the banned-cell check failing on the frozen block; then the views of both; fails if any part fails |
| `make release` | `signoff run --release` on both levels, after `make signoff` |
| `make check` | constraints, macros, supplies and legality on the placed database |
| `make ir` | static drop at the bump feed points on the placed database |
| `make kit-update`, `make kit-trial` | the updated copy of the kit for the ECO under build/kit_update, and a routed database timed under it by unit |
| `make check-all`, `make check-all-fails` | the project's own scripts (four-state reset, scan shift, clock tree against the plan's definition, SLVT share), and each of them failing on a broken input |
| `make views`, `make views-check-fails` | the hand-off views of a routed block (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode) under build/views, held to each other by `scripts/check_views.py` |
| `make eco ECO_FROM=VARIANT`, `make eco-banned-fails` | the kit-update ECO of a routed block under build/eco, and the banned-cell count failing on the frozen block |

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

What fails stands in `signoff/pending`, a row each with its figure and
cause: hold at FF of -0.9 ps on one port input, and the clock tree's
register skew and insertion against the plan's 40 ps and 300 ps. Known
weaknesses and work not done:

- `make signoff` has not been run from a clean checkout. The `ijkl` stages
  after placement ran by make from `efgh`'s placed database; CI rebuilds
  synthesis and placement from a clean clone.
- The remaining hold miss is the input `dec_data[42]` into its port
  register, through the port buffer only: the global-route repair left it at
  +10.7 ps against its 20 ps margin, and the ECO has no cell to swap there.
  Hold buffers on the routed block need an incremental detailed route,
  which the kit-update ECO stage now does in about 48 minutes at 5 threads
  (runs/eco-kit-update.rst); the hold ECO does not use it yet.
- The global-route hold repair took 1 h 30 min for 8,002 endpoints.
- The clock tree: the tree builder's depth (11.7 cells a path), its own
  balancing buffers and the spread of the gated groups set 460 ps of
  insertion and 102 ps of register skew. Two hand-built trees (runs
  `tree1`, `tree2`, local branch `trial/clock-tree2`) brought the register
  skew to 31 to 39 ps on the flow's wire model but raised the insertion;
  they were not routed. The SRAM taps near the clock root drive long wires
  to a second buffer; on `ijkl` the one of `grid_h0` routed 31 ps slower
  than on `efgh`.
- The kit-update ECO has run only on `efgh`; on the frozen `ijkl` block it
  and `signoff run signoff/leda_sic_eco.toml` have not finished.
- Scan chains run across gated groups, whose clocks differ by up to 80 ps,
  so the shift paths take hold buffers (runs/clock-tree.rst).
- RTL assertions can still fire before the first reset from a random start.
  Every guard tried changed the synthesized netlist (a flag register: 95,792
  cells against 93,506; a flag set in an assertion's action: 93,694), so
  none was kept.
- Sign-off's mutants simulate netlists without assertions, so the two
  clock-gate mutants that the new assertions catch in RTL runs still count
  as survivors there; four mutants survive in all (7, 10, 15, 30), and two
  of control (94, 108), which by reasoning act only when two beats are
  written in one cycle, which LANES = 2 never does (not proved).
- `flow/config.mk` says ABC_AREA = 1 selects a delay-driven script; the
  synthesis log names it ORFS's area script. The comment was left, since
  editing it reruns the floorplan (the placement stamps read that part of
  the file).
