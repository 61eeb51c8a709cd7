# Leda-SIC

Leda-SIC is the MUST superposition cancellation engine of a handset LTE modem.
It rebuilds the far user's QPSK signal from the far user's decoded code block
(turbo re-encoding, rate matching and scrambling), cancels it through the
channel on two receive antennas, combines the residual and demaps the near
user's layer (QPSK, 16QAM or 64QAM) into 6-bit LLRs. It is one flat block,
`leda_sic`, on ASAP7 at 1.0 GHz, with seven SRAM macros.

![Routed block](runs/routed.png)

The block is **not signed off**. The RTL, the testbench and the flow through
placement are closed and run in CI. The first full pass (the `abcd` run) is
routed and streamed: clock trees, global routing without overflow, detailed
routing with one marker left, fill and GDS. The full `signoff run` judged it
SIGNOFF FAIL with five checks missing (slack, clocks, electrical, routing,
ir), each in `signoff/pending` with its figure and cause
(runs/signoff-full.rst). The table gives every target with its latest
figure and the run that gave it.

## RTL freeze

The RTL is frozen at commit ca6288d: `rtl/` has not changed since, and the
placed, clock-tree and global-routing runs call for no RTL change. A later
RTL change needs a reason from a report, a review or a failing test. The
frozen outline is:

| Item | Value |
|---|---|
| Die | 269.892 x 192.780 um (1.400:1), 52,030 um2 |
| Core | 265.896 x 189.000 um |
| Macros | seven, in one row flush with the north core edge |

## Targets and results

The `abcd` run is the frozen RTL (ca6288d) with the flow commit that each row
names. The landed flow is that of 6b7e4cc with the detailed-routing hook of
99ef61e; CI rebuilt the placement of the landed flow exactly (+41.82 ps), and
the later stages have not been rebuilt from a clean checkout.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, OCV | setup slack >= 0 at 1.0 ns | +42 ps after placement (ideal clocks, OCV), TNS 0; +20 ps after the clock tree and global routing (flow's own repair) | `abcd` placement (RTL of ca6288d, flow of 1f93478), runs/delay-mapping.rst, the same placed figure in the CI run of 1f93478; `abcd` global routing (flow of 6b7e4cc), runs/first-full-pass.rst |
| Hold at SS and FF | >= 0 | +10 ps after the clock tree and global routing (flow's own repair, both corners loaded) | `abcd` global routing (flow of 6b7e4cc), runs/first-full-pass.rst |
| Register port clock | 100 MHz, asynchronous | constrained; +764 ps on the 1 ns crossing bound | `trial` placement of commit e6a4e4a |
| Port budgets | 450, 500, 400 ps and 4 ns | held by `signoff run --early` (constraints only, no slack) | `base` global placement of ca6288d, CI run at ba378d5 |
| Throughput `alloc_cycles` | <= 7,300 | 7,180 | bench `+test=workload`, commit ca6288d |
| Latency `far_to_llr_cycles` | <= 6,200 | 6,176 | every bench run, commit ca6288d |
| Coverage of lines and branches | >= 90% | pass (99.5% and 98.2% at e6a4e4a) | `signoff --only coverage`, commit ca6288d; passes again in the CI run of 99ef61e |
| Mutants caught | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | `signoff --only mutants`, commit ca6288d; passes again in the CI run of 99ef61e |
| SLVT share | <= 35% (plan 30%) | 15.1% of placed cells | `abcd` placement (flow of 1f93478) |
| Die aspect | 1.386 to 1.414 | 1.400 (269.892 x 192.780 um) | `abcd` floorplan (flow of 1f93478) |
| Utilization at the floorplan | 52% | 52.1% | `abcd` floorplan (flow of 1f93478) |
| Placed cells | about 50,000 | 102,512 at LANES = 2 (104,138 synthesized) | `abcd` placement (flow of 1f93478) |
| Static IR drop | <= 3% per rail | 2.27% VDD, 2.12% VSS (placed estimate, one toggle in ten cycles, before the tree) | `base` placement of ca6288d, `make ir` |
| Clock tree at SS (plan's own) | skew <= 40 ps, insertion <= 300 ps | 162 ps and 586 ps (placement parasitics) | `abcd` tree (flow of 6b7e4cc), `scripts/clock_report.tcl`, runs/clock-tree.rst |
| Global routing | no overflow | 0 overflow, 16% of M2 to M7 used | `abcd` global routing (flow of 6b7e4cc) |
| Detailed routing | no marker | 1 router marker (M4 spacing where cb_nat is stacked on cb_int) | `abcd` detailed route (flow of 99ef61e), runs/first-full-pass.rst |
| Placement, macros, grid, antenna, corners, parasitics on the routed block | pass | pass (`signoff --only`); the kit has no antenna rules | `abcd` routed block (flow of 99ef61e), runs/signoff-first.rst |
| DRC, LVS | clean | DRC 0 violations on 108 of 540 windows, LVS passes | `abcd` routed block (flow of 99ef61e), runs/signoff-full.rst |
| Full sign-off (`signoff run`, both modes, SS, TT, FF) | SIGNOFF PASS | SIGNOFF FAIL: setup +4.9 ps (func SS), hold -4.1 ps (FF, both modes); clock-pin slew 133.9 ps at TT; DRC 0 on the windows run, LVS passes; IR not computed (feed points off the straps) | `abcd` routed block (flow of 99ef61e), runs/signoff-full.rst |
| Kit-update trial (R7) | measured before the ECO | routed setup slack at SS +4.9 ps installed, -8.9 ps updated (own timing, OpenRCX); 12 to 54 ps lost per path class; 113 banned AOI221 instances | `make kit-trial` on the routed `abcd` block (flow of 99ef61e), runs/kit-trial.rst |

LANES is 2, the smallest legal value, and still gives about twice the
estimated cell count, because the datapath's sixteen 16-bit products per RE
and the scale products dominate. Hold repair after the tree adds about 20,000
buffers; in the `chain` run three quarters of them were on the SRAM inputs
(runs/clock-tree.rst). The
picture is the routed `abcd` block, from the flow's final report image of the
routing (the power grid left out): the macro row stands along the north edge,
the stream pins along the south edge, and the SRAM pin channels carry the
densest wiring.

Closed: the specification, reference model, RTL (frozen), testbench (bench,
coverage and mutants pass), and the constraints and flow through placement,
which CI runs on every landing, with the placed timing at SS met. Open: the last
router marker, the full sign-off run, the project's checks on the final
layout, the kit-update trial and the ECO.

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
figure. The main ones are the checks not yet run on the routed layout, the
last router marker, the clock tree's skew and insertion against the plan's 40 ps and 300 ps, and the
placed cell count against the estimate.
