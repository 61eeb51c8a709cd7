Release 1.1: the clean two-level run
====================================

This record gives the run whose figures the README's table quotes for
release 1.1, the designed clock tree (doc/plan.rst, Clocks and test,
Release 1.1 tree; the attempts in runs/clock-tree-1.1.rst): ``make
signoff`` in a fresh clone that signs off the frozen block
``leda_sic`` and its kit-update ECO ``leda_sic_eco``, and runs the project's
own checks and the hand-off views on both, then ``make release`` on both
levels.

How the run was made
--------------------

``make signoff`` ran in a fresh clone of commit f97d1d9, later moved to
bb780fb (The end of the run, below), with an empty
``HOME``, 10 threads for the flow (``NUM_CORES=10``) and
``SIGNOFF_JOBS=8``, from 14:00 UTC on the 27th. Its ``build/`` was not
empty: it was the build folder of the first release 1.1 run
(runs/clock-tree-1.1.rst, The release run, to the frozen block's slack),
which had built the frozen block from synthesis to its stream at commits
c23efe4 and, from the routed ECO stage on, 29c3ffe and 015439a, and had
stopped in its two sign-off branches. The Makefile decides whether a flow
stage is made by the content of its inputs (the SHA-256 stamps under
``build/flow/stamps``), not by their dates: at f97d1d9 every stamp, from
synthesis to the final report, was written again with the same content, so
``make signoff`` took the frozen block's stages as made and started both
branches at 14:00:56. Between 015439a and f97d1d9 only the SLVT check's
script, the documents and ``signoff/pending`` changed. The frozen block
signed off here is therefore the one whose flow stages that first run
made: 4,085 hold buffers at the tree stage, 276 and 1 at global route, 10
hold and 137 port-margin buffers in the routed hold stage, 0 router
markers, 109,677 cells, streamed at 12:17 after 4 h 1 min (stage times
there).

Both branches then ran from the start, each with its own log and verdict
file under ``build/signoff/logs``: the frozen block's sign-off, the
project's checks and its views; and the kit-update ECO of the frozen block,
its sign-off under the updated kit, the checks on the ECO database and its
views.

The frozen block
----------------

Sign-off of the frozen block (``signoff run signoff/leda_sic.toml
--record``, 6 jobs beside the ECO, 15:50 to 16:32 UTC in the second
invocation; the first, 14:01 to 15:00, gave the same figures)::

    SIGNOFF PASS leda_sic: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF
     - Hold SS / TT / FF
   * - ``func``
     - +57.4 / +213.5 / +285.0 ps
     - +27.7 / +12.0 / +1.9 ps
   * - ``shift``
     - +696.6 / +762.7 / +795.7 ps
     - +27.7 / +12.0 / +1.9 ps

and 104,131 synthesized and 109,677 placed cells, 14,624.0 um2 of cell
area (55.8% of the core with the macros), 510,149 um of wire, 63.11 mW from
the workload at TT (clock network 7.85 mW, macros 45.78 mW, leakage 1.24
mW; workload 38,453 ns), drop 1.17% (8.18 mV, VDD at ``cb_nat``), port
skew 13.6 ps at SS (limit 50), clock-pin slew 33.5 ps at TT (limit 60), the
worst signal slew 234.7 ps at SS (limit 320), DRC 0 violations (113,754
markers in the rules that stock blocks also break, not judged), LVS pass,
0 of 111,270 signal nets open, lines 99.7%, branches 98.8%, mutants 27 of
30 and 18 of 20 of control, bench figures 7,180 and 6,176 cycles.
``--record`` wrote the frozen level's rows of ``runs/signoff.csv``.

The project's own checks in the frozen branch: the flow checks on the
placed database pass in both modes, the floorplan check passes (120
passed, 0 failed) and fails on its broken settings as it should (117
passed, 3 failed). ``make check-all`` passes: four-state reset on the RTL,
the synthesized and the final netlist; scan shift through all 9 chains
(10,560 flops), and again with every clock gate's enable held low; the
clock report at SS, TT and FF in both modes; the SLVT share (15.2% of
109,677 cells) with no cell of the don't-use list (37,013 fill, tap and
decap instances match the list's patterns and are not judged); the gated
clocks idle in the bench's idle windows; and the clone check (562 gates and
clones, 497 clones of 57 gates, 9,170 registers). The clock report
(``scripts/clock_report.tcl`` on the final report's OpenRCX parasitics)::

    mode   cor clock      regs   pins insertion   skew    slew  limit unclk result
    func   SS  clk       10476  12709     268.5   32.6    58.0   60.0     0 ok
    func   TT  clk       10476  12709     219.6   30.7    55.2   60.0     0 ok
    func   FF  clk       10476  12709     198.1   35.2    56.9   60.0     0 ok
    shift  SS  clk        1306  12709     265.8   29.6    58.0   60.0  9170 ok

with the SRAMs at SS off their designed offsets by 4.4 (``grid_y0``), 4.8
(``grid_h0``), 0.5 (``grid_y1``), 12.8 (``rm_buffer``), 2.2 (``grid_h1``),
1.2 (``cb_int``) and 8.1 ps (``cb_nat``); in ``shift`` the report reads no clock at
the 9,170 registers behind clock gates, since OpenSTA passes no edge
through a clock gate whose test enable is held at 1 by case analysis
(sign-off times them). These are the figures of the first release 1.1 run's
report on the same database. ``make check-all-fails`` saw each check fail
on its broken input.

``make -j3 views`` wrote the frozen block's views, and the views check
passed::

    PASS check_views: LEF, netlist, 6 Liberty, 3 SPEF and 2 SDC files agree, and 11952 model arcs in 3 corners are within 1 ps of the block's own timing or pessimistic
    PASS frozen branch

The kit-update ECO
------------------

The ECO branch began in the first ``make signoff`` invocation (below, The
end of the run) at 14:00:56 UTC. ``make eco ECO_FROM=base`` (8 threads)
built the updated kit, extracted the frozen block with its rules (14:03),
replaced the banned instances and repaired (``eco_placed.odb`` at 14:13),
routed every signal net in detail on the incremental global route's guides
(64.5 minutes, one attempt, 0 markers), swapped drivers past their limits,
extracted and timed again, and streamed (15:25). It is the first designed-
tree block to go through the kit update to the end (attempt E's stopped at
filler placement, runs/clock-tree-1.1.rst). What changed
(``build/eco/base/changes.txt``)::

    cells_added      221
    cells_removed    0
    cells_resized    113
    cells_moved      0
    slack_replaced   SS setup 36.2 hold 28.3; FF setup 280.0 hold 1.4;
    slack_repaired   SS setup 36.2 hold 28.3; FF setup 280.0 hold 8.0;
    nets_rerouted   865
    replaced        113
    route_minutes    64.5
    route_attempts   1
    nets_routed_all  110626
    router_markers   0

The 113 banned instances, all AOI221x1, each became an AO221x1 of its own
Vt in the old cell's place and an inverter beside it; the stage's hold
repair added the other 108 cells (21 on release 1.0), since under the
updated rules the frozen block reads +1.4 ps of FF hold in the stage's own
timing, and no cell or macro moved. The stage's own
timing under the updated kit (OpenRCX with the updated rules, OpenSTA with
the updated Liberty, ps)::

    mode   corner      setup       hold  setup<0   hold<0
    func   SS        39.0       28.0        0        0
    func   TT       208.2       15.8        0        0
    func   FF       281.5        6.3        0        0
    shift  SS       689.1       28.0        0        0
    shift  TT       756.7       15.8        0        0
    shift  FF       790.9        8.8        0        0

The ECO's reference netlist for sign-off's equivalence and gate simulation
(``build/eco/base/synth_eco.v``, the synthesized netlist with the same
replacements) stopped the branch in the first invocation::

    eco_netlist: _190439_ is AOI221x1_ASAP7_75t_L in the netlist, AOI221x1_ASAP7_75t_SL in build/eco/base/replaced.txt

The flow's repair after synthesis had given one of the 113 banned
instances SLVT; ``scripts/eco_netlist.py`` required the same master, Vt
included. It now requires the same function and takes the new cell's Vt
from the ECO (0cd7095), and ``make eco-netlist-fails`` shows it failing on
a list that names a cell of another function. In the second invocation it
read::

    eco_netlist: 113 instances replaced (1 with another Vt in the netlist than in the layout), 113 inverters added, wrote build/eco/base/synth_eco.v

On release 1.0's ECO the mended script writes the same netlist as the
release 1.0 run did, header aside (all 113 cells kept their synthesized Vt
there).

Sign-off of the ECO under the updated kit (``signoff run
signoff/leda_sic_eco.toml -D variant=base --record``, 8 jobs beside the
frozen branch, 15:50 to 16:23 UTC)::

    SIGNOFF PASS leda_sic_eco-base: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF
     - Hold SS / TT / FF
   * - ``func``
     - +39.0 / +204.4 / +277.2 ps
     - +28.0 / +16.0 / +7.3 ps
   * - ``shift``
     - +691.4 / +758.2 / +791.7 ps
     - +28.0 / +16.0 / +7.3 ps

and 104,244 cells in the reference netlist, 109,898 placed, 14,631.9 um2
of cell area, drop 1.07% (7.48 mV), 63.33 mW at TT (clock network
7.94 mW), port skew 12.5 ps at SS, clock-pin slew 35.9 ps at TT, worst
signal slew 254.4 ps at SS (limit 320), DRC 0 violations (114,008 markers
in the rules not judged), LVS pass, no net above M7, and the frozen check
passes with no change to the ports, pins, pin order, outline, clock tree or
placement (fill excepted). Sign-off counts 48,354 nets with new wiring,
since every signal net was routed again. The updated rules and the ECO take
18.4 ps of setup at SS (57.4 to 39.0 ps; release 1.0 lost 28.3 ps).

The project's own checks on the ECO database (``make eco-checks``, with the
ECO's own extraction under the updated rules) all pass: four-state reset on
the RTL, the synthesized and the ECO netlist; scan shift through all 9
chains (10,560 flops), and again with every clock gate's enable held low;
the clock report at SS, TT and FF in both modes; the SLVT share (15.2% of
109,898 cells) with no cell of the don't-use list (37,025 fill, tap and
decap instances match the list's patterns and are not judged); the gated
clocks idle in the bench's idle windows (65 gates, 11 runs); the clone
check (562 gates and clones, 497 clones of 57 gates, 9,170 registers); and
the banned-cell count (no banned instance). The clock report at SS::

    mode   cor clock      regs   pins insertion   skew    slew  limit unclk result
    func   SS  clk       10476  12709     272.6   31.1    58.9   60.0     0 ok
    func   SS  cfg_clk      84    108      86.8    3.2    32.2   60.0     0 ok
    func   TT  clk       10476  12709     225.0   31.7    56.0   60.0     0 ok
    func   FF  clk       10476  12709     203.0   36.9    57.7   60.0     0 ok

with the SRAMs at SS off their designed offsets by 8.3 (``grid_y0``), 8.7
(``grid_h0``), 2.0 (``grid_y1``), 10.5 (``rm_buffer``), 0.3 (``grid_h1``),
2.9 (``cb_int``) and 6.4 ps (``cb_nat``). Under the updated kit the latest
register's clock arrives 4.1 ps later than on the frozen block under the
installed kit, and every target of the plan still holds with room: 27.4 ps
of insertion, 8.9 ps of skew, 9.5 ps of SRAM offset and 1.1 ps of slew.
``make eco-banned-fails`` then saw the count fail on the frozen block (113
banned instances, 111 LVT and 2 SLVT), and ``make eco-netlist-fails`` saw
the reference netlist's script fail on a broken list.

``make -j3 views`` of the ECO database (updated Liberty and rules) passed
the views check in the same words, and the branch ended at 16:58 UTC::

    PASS eco branch

The end of the run
------------------

``make signoff`` ran twice in the same clone and build folder. The first
invocation (14:00 to 15:49 UTC, at f97d1d9) passed the frozen block's
sign-off (SIGNOFF PASS, 28 passed, the same figures as above) and made the
ECO database, and met two faults of the project's own scripts, both on
inputs that release 1.0 never gave them:

- the ECO's reference netlist (above), so that the ECO's sign-off could
  not run its size, equivalence and gate-simulation groups;
- ``make check-slvt`` failed on both levels on the fillers FILLERxp5,
  which match the don't-use list's ``*xp*`` pattern: the don't-use part of
  the check (015439a) had been tried on netlists, which hold no fillers,
  and never on a database. It now judges the cells that synthesis and
  repair choose and counts fill, tap and decap cells apart (bb780fb).

The first invocation was stopped by hand once both faults were seen (the
ECO's sign-off, which would have failed on the missing netlist, and the
frozen branch's checks were still running). Its clone was moved forward
to bb780fb (its only local change ``runs/signoff.csv``, which the first
invocation's ``--record`` had rewritten and the second rewrote again),
whose changes touch no flow stage and no ECO stage (the
content stamps were written again unchanged, and the ECO's stages, which
follow file dates, were not newer than their inputs except for the missing
reference netlist), and ``make signoff`` ran again from 15:50: it wrote the
reference netlist, then ran both branches in full. It ended at 17:41:25
UTC::

    PASS eco branch
    PASS frozen branch
    PASS make signoff

The sign-offs, checks and views of both levels above are this second
invocation's.

The release bars
----------------

``make release`` ran on the same build folder at dc35186 (the sign-off
record and the emptied ``signoff/pending`` of this release on top of
bb780fb), 8 jobs, the levels one after the other, 17:44 to 18:45 UTC::

    SIGNOFF PASS leda_sic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS leda_sic_eco-base: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS make release

The frozen level took 31 minutes and the ECO 30. Under ``--release``
nothing may stand open, and the ``record`` group compared each level's 18
main figures with ``runs/signoff.csv``: every one equal to its recorded
value (setup 57.4 and 39.0 ps, hold 1.9 and 7.3 ps, power 63.11 and
63.33 mW, cell area 14,624 and 14,632 um2). A first start at 17:42 stopped
within a minute with every layout group in error, since the machine's disk
had filled (``close for final.odb failed``); scratch folders of earlier
runs were removed and it was started again.

CI (``.ci/run`` on a clean clone of dc35186, empty ``HOME``, nice 10
beside the release bars) passed in 1,736 s (28.9 minutes).

After the run, 55e50b6 tidied two of the project's scripts: ``make
check-slvt`` now classifies each cell once (on the release run's frozen
database it reads the same 15.2%, 0 don't-use instances and 37,013 fill,
tap and decap instances not judged; it fails on attempt E's netlist and on
its two broken inputs as before), and ``make eco-netlist-fails`` also
requires the script's message to name the planted cell (it passes in the
release build, and the script writes the same reference netlist there).

Before and after
----------------

Release 1.0 is the release run of 95b5e44 (runs/release-1.0.rst); power on
the same workload is from release 1.0's release bars, which ran the bench
with its idle windows (commit 19b05a7; 38,453 ns), since the release run
itself ran the bench of 95b5e44 (37,723 ns; 59.00 mW). Release 1.1 is this run. The stage
times of 1.1 are those of the first release 1.1 run, which made the frozen
block's stages (runs/clock-tree-1.1.rst).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (tree builder)
     - Release 1.1 (designed tree)
   * - Register insertion / skew at SS, frozen block (routed, clock report)
     - 457.1 / 99.0 ps
     - 268.5 / 32.6 ps
   * - The same on the ECO database, updated kit
     - 470.5 / 103.3 ps
     - 272.6 / 31.1 ps
   * - SRAMs off their designed offsets at SS (worst; frozen, ECO)
     - 19.5 ps, 21.2 ps (``grid_h0``; 1.0 offsets)
     - 12.8 ps (``rm_buffer``), 10.5 ps (``rm_buffer``; 1.1 offsets)
   * - Worst clock-path slew at SS (clock report; frozen, ECO)
     - 166.4 ps, 184.8 ps (at ``clkbuf_macro_near_u_grid_store_grid_h0_macro``)
     - 58.0 ps, 58.9 ps (limit 60)
   * - Clock-pin slew at TT (sign-off; frozen, ECO)
     - 41.7 ps, 43.6 ps
     - 33.5 ps, 35.9 ps
   * - Hold buffers: tree stage; global-route stage; routed stage
     - 7,102; 7,977 + 50 + 4; 0 (swaps only): about 15,100
     - 4,085; 276 + 1; 10 + 137 (port margin): 4,509
   * - Hold buffers added by the kit-update ECO
     - 21
     - 108
   * - Global-route stage wall time
     - 1 h 57 min 27 s (8 threads)
     - 23 min 28 s (10 threads)
   * - Cells in the final layout (frozen; ECO)
     - 120,857; 120,991
     - 109,677; 109,898
   * - Cell area (frozen; ECO)
     - 15,277.7; 15,279.2 um2
     - 14,624.0; 14,631.9 um2
   * - Wire length (frozen)
     - 526,650 um
     - 510,149 um
   * - Power at TT, same workload (frozen; clock network)
     - 58.85 mW; 3.30 mW
     - 63.11 mW; 7.85 mW
   * - Power at TT, same workload (ECO; clock network)
     - 59.05 mW; 3.37 mW
     - 63.33 mW; 7.94 mW
   * - Setup at SS (frozen; ECO)
     - +56.0; +27.7 ps
     - +57.4; +39.0 ps
   * - Hold at SS / TT / FF, frozen
     - +22.0 / +15.0 / +3.6 ps
     - +27.7 / +12.0 / +1.9 ps
   * - Hold at SS / TT / FF, ECO
     - +25.1 / +17.3 / +7.2 ps
     - +28.0 / +16.0 / +7.3 ps
   * - Kit-update ECO's detailed route (8 threads)
     - 51.3 min
     - 64.5 min

The designed tree takes the register clock insertion from 457 ps to
269 ps and two thirds of the skew, and saves about 10,600 hold buffers and
11,180 cells (9.3%), and the global-route stage's time falls by a factor
of five. It costs 4.3 mW at TT, all of it in sign-off's clock-network
figure (3.30 to 7.85 mW); the tree's 562 gates and clones and the
equal-depth levels above them toggle every cycle, and how the figure
splits between those parts was not read. Hold at FF on the frozen
block is 1.7 ps thinner (+1.9 ps, the register path
``u_datapath.lane[1].antenna1.low_q[6]`` to ``x_q[6]``), and at TT 3.0 ps
thinner, where no stage of the flow holds a margin.
