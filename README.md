# Leda-SIC

Leda-SIC is the MUST superposition cancellation engine of a handset LTE modem.
It rebuilds the far user's QPSK signal from the far user's decoded code block
(turbo re-encoding, rate matching and scrambling), cancels it through the
channel on two receive antennas, combines the residual and demaps the near
user's layer (QPSK, 16QAM or 64QAM) into 6-bit LLRs. It is one flat block,
`leda_sic`, on ASAP7 at 1.0 GHz, with seven SRAM macros.

![Routed block](runs/routed.png)

The block is **not signed off**. The RTL, the testbench and the flow through
placement are closed and run in CI. The routed block (the `efgh` run) is
streamed with no router marker, and the full `signoff run` passes every
check but two: hold at FF misses by 2.5 ps on 6 of 22,467 endpoints, and one
net's slew at FF is 4.8 ps over the fast Liberty's 320 ps. Both stand in
`signoff/pending` with their cause (runs/signoff-full.rst). The plan's own
clock-tree targets (skew 40 ps, insertion 300 ps) are not met. The table
gives every target with its latest figure and the run that gave it.

## RTL freeze

The RTL is frozen at commit ca6288d: `rtl/` has not changed since, and the
placed, routed and signed-off runs call for no RTL change. A later
RTL change needs a reason from a report, a review or a failing test. The
frozen outline is:

| Item | Value |
|---|---|
| Die | 269.892 x 192.780 um (1.400:1), 52,030 um2 |
| Core | 265.896 x 189.000 um |
| Macros | seven, in one row flush with the north core edge |

## Targets and results

The `efgh` run is the frozen RTL (ca6288d) through the landed flow: its
placement is that of commit 620ecc3, which CI rebuilt exactly (+54.14 ps)
in clean-clone runs of 620ecc3 and a575a95;
its clock tree, routing and ECO stage are those of commits 0cf051c and
a575a95, and have not been rebuilt from a clean checkout. Sign-off figures
are from the full `signoff run` of the `efgh` block (runs/signoff-full.rst).

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, OCV | setup slack >= 0 at 1.0 ns | +37.3 ps at SS in `func` (sign-off); +54 ps after placement (ideal clocks), TNS 0 | `efgh` routed block (flow of a575a95), sign-off; `efgh` placement (flow of 620ecc3), the same placed figure in the CI runs of 620ecc3 and a575a95 |
| Setup, other corners and modes | >= 0 | `func` TT +205.7, FF +280.6; `shift` SS +546.5 ps | `efgh` routed block (flow of a575a95), sign-off |
| Hold at SS, TT and FF | >= 0 | SS +12.5, TT +7.7, **FF -2.5 ps** (6 of 22,467 endpoints), both modes; not met | `efgh` routed block (flow of a575a95), sign-off |
| Register port clock | 100 MHz, asynchronous | constrained, crossings pass | `efgh` routed block (flow of a575a95), sign-off |
| Port budgets | 450, 500, 400 ps and 4 ns | held; sign-off's clocks check, which bounds the registers on port paths around the mean arrival, passes (port skew 38.1 ps) | `efgh` routed block (flow of a575a95), sign-off |
| Throughput `alloc_cycles` | <= 7,300 | 7,180 | bench `+test=workload`, commit ca6288d; sign-off bench group |
| Latency `far_to_llr_cycles` | <= 6,200 | 6,176 | every bench run, commit ca6288d; sign-off bench group |
| Coverage of lines and branches | >= 90% | 99.7% and 98.4% | sign-off coverage group, `efgh` run (commit a575a95) |
| Mutants caught | 26 of 30, 14 of 20 | pass (86.7% of all, 90% of control) | sign-off mutants group, `efgh` run (commit a575a95) |
| SLVT share | <= 35% (plan 30%) | 13.8% of 112,931 cells in the final layout; 15.1% placed | `make check-all` on the `efgh` block (flow of a575a95); `efgh` placement (flow of 620ecc3) |
| Die aspect | 1.386 to 1.414 | 1.400 (269.892 x 192.780 um) | `efgh` floorplan (flow of 620ecc3) |
| Utilization at the floorplan | 52% | 52.1% | `efgh` floorplan (flow of 620ecc3) |
| Placed cells | about 50,000 | 102,529 at LANES = 2 (104,138 synthesized); 111,111 after the tree and global routing | `efgh` placement (flow of 620ecc3) and global routing (flow of 0cf051c) |
| Static IR drop | <= 3% per rail | 1.17% (8.2 mV), static, at the 165 VDD and 180 VSS bump feed points | `efgh` routed block (flow of a575a95), sign-off at the bump feed points |
| Power | | 58.7 mW from the workload at TT, 45.8 mW of it the macros' own figures, 1.2 mW leakage | `efgh` routed block (flow of a575a95), sign-off |
| Clock-pin slew | <= 60 ps at TT (sign-off) | 38.4 ps at worst; clocks check passes | `efgh` routed block (flow of a575a95), sign-off |
| Clock tree at SS (plan's own) | skew <= 40 ps, insertion <= 300 ps | insertion 460 ps, skew 215 ps counting the SRAMs, which are clocked 110 to 140 ps early on purpose (sign-off's own skew figure: 96 ps); not met | `make check-all` on the `efgh` block (flow of a575a95, OpenRCX), runs/signoff-full.rst |
| Global routing | no overflow | 0 overflow, 14.6% of M2 to M7 used | `efgh` global routing (flow of 0cf051c) |
| Detailed routing | no marker | 0 router markers; sign-off's routing check passes | `efgh` detailed route (flow of 0cf051c, 49 minutes at 8 threads); sign-off (a575a95) |
| DRC, LVS | clean | DRC 0 violations on 108 of 540 windows (113,330 markers in 15 rules that stock blocks also break, not judged); LVS passes | `efgh` routed block (flow of a575a95), sign-off |
| Electrical | Liberty and SDC limits | slew at FF 324.8 ps against 320 ps on 11 loads of one net; not met | `efgh` routed block (flow of a575a95), sign-off |
| Full sign-off (`signoff run`, both modes, SS, TT, FF) | SIGNOFF PASS | SIGNOFF FAIL as run, only through three stale pending rows (routing, ir, clocks) of checks that passed; those rows are out, and slack (FF hold) and electrical (FF slew) stand open | `efgh` routed block (flow of a575a95), runs/signoff-full.rst |
| Kit-update trial (R7) | measured before the ECO | routed setup at SS +37.3 ps installed, +14.5 ps updated (own timing, OpenRCX); 6 to 29 ps lost per path class; 113 banned AOI221 instances, none on a worst path; R7's 40 ps margin missed by 2.7 ps | `make kit-trial` on the routed `efgh` block (flow of 0cf051c), runs/kit-trial.rst |

LANES is 2, the smallest legal value, and still gives about twice the
estimated cell count, because the datapath's sixteen 16-bit products per RE
and the scale products dominate. Clocking each SRAM at the tree level that
its hold needs took the hold buffers of the tree stage from 19,199 (`abcd`)
to 7,097 (`efgh`), and the block from 123,398 to 111,111 cells after global
routing (runs/clock-tree.rst). The picture is the routed `efgh` block, from
the flow's final report image of the routing (the power grid left out): the
macro row stands along the north edge with `cb_int` four rows under
`cb_nat` at the east end, the stream pins along the south edge, and the SRAM
pin channels carry the densest wiring.

Closed: the specification, reference model, RTL (frozen), testbench (bench,
coverage and mutants pass), constraints, and the flow from synthesis to GDS
with an ECO stage, which CI runs through placement on every landing. Open:
the FF hold and slew misses above, the plan's clock-tree targets, and the
cell count against the estimate.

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
| `make signoff` | everything from a clean checkout to GDS, then `signoff run` in full and the project's own checks; fails if any part fails |
| `make check` | constraints, macros, supplies and legality on the placed database |
| `make ir` | static drop at the bump feed points on the placed database |
| `make kit-update`, `make kit-trial` | the updated copy of the kit for the ECO under build/kit_update, and a routed database timed under it by unit |
| `make check-all` | the project's own scripts (four-state reset, scan shift, clock tree, SLVT share) |

## Documents

- `doc/plan.rst`: the specification, with the arithmetic, memory layout,
  sequencing, clocks and resets.
- `doc/interface.rst`: everything seen at the ports and registers.
- `doc/design_review.rst`: faults found in the plan, their fixes and the
  tests that cover them.
- `runs/`: the run table and a record of each run that decided something.

## Open items

What fails or has not run stands in `signoff/pending`, a row each with its
figure and cause: the FF hold miss of 2.5 ps on 6 endpoints, one net's slew
at FF, and the clock tree's skew and insertion against the plan's 40 ps and
300 ps. The placed cell count stands twice the estimate of about 50,000
(an estimate, not a bar; table above). Known weaknesses:

- The ECO stage swaps SLVT cells only; hold buffers on the routed block
  would need an incremental detailed route that leaves the other nets
  alone, and the trial of one reworked the whole block (runs/eco.rst).
- The one slew miss is at FF on a net of 98 loads that the repair after
  global routing left at its limit; it was not traced which corner and
  parasitics the repair judged it by.
- The SRAM taps near the clock root drive up to about 130 um of wire to a
  second buffer at the macro (196 ps of edge there with placement
  parasitics); sign-off's electrical check passes them.
- Scan chains run across gated groups, whose clocks differ by up to 80 ps,
  so the shift paths take hold buffers (runs/clock-tree.rst).
- The clock-tree hooks share one walker (flow/clock_procs.tcl) since
  commit bcafdc3; a tree-stage run of it on the `efgh` placement
  (run `walk`) gave the same split nets, delay buffers, SRAM levels, 7,097
  hold buffers and slack as `efgh`, and its leaf and trunk nets equal the
  former walker's on the `efgh` tree. Routing and sign-off have not been run
  with it.
- No gate-level simulation of the project's own beyond sign-off's; RTL
  assertions can fire before the first reset from a random start; four or
  five functionally unreachable mutants survive.
