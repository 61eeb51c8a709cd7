Release 1.1.1: the mended discard path, laid out and signed off
================================================================

This record gives the run whose figures the README's table quotes for
release 1.1.1: release 1.1's flow and designed clock tree on the RTL whose
discard path is mended (0b0e42c, cd7c778; README, RTL freeze), laid out
again from synthesis and signed off on both levels by ``make signoff``.
Release 1.1's layout (runs/release-1.1.rst) is of the RTL before the mend.

How the run was made
--------------------

One clone (``/work``'s ``rel29`` checkout) with its own build folder, empty
at the start, 14 threads for the flow (``make gds NUM_CORES=14``), then
``make signoff`` with its defaults (frozen branch 6 jobs, ECO 8 threads).
The clone was moved forward four times; each time the Makefile's content
stamps decided which stages were made again:

.. list-table::
   :header-rows: 1

   * - Commit
     - Stages made
     - Why it stopped
   * - 0b0e42c
     - synthesis, into floorplanning (17:05 to 17:10 UTC)
     - stopped by hand: the count of a discarded allocation with one-beat
       packets was found late by reasoning, mended in cd7c778
   * - cd7c778
     - synthesis to the routed hold stage (17:11 to 18:18)
     - stopped by hand: routed setup at SS +8.2 ps (below)
   * - 0fdbbeb
     - the tree stage to the stream (18:19 to 19:24), then ``make signoff``
       (19:24 to 19:59)
     - stopped by hand: sign-off's DRC failed on V1.S.2 (below); the
       frozen branch had ended, the ECO branch was routing
   * - aae5fca
     - the routed ECO stage to the stream (19:59 to 20:27), then ``make
       signoff`` (20:27 to 21:28)
     - stopped by hand: sign-off passed the frozen block, but the clock
       report failed on the clock-path slew (below); the ECO branch was in
       its sign-off, every group so far passing
   * - 9ec0baa
     - the routed ECO stage to the stream, then ``make signoff``, in a copy
       of the build folder (21:28 to 22:15)
     - stopped by hand: the clock report passed, sign-off's hold at FF
       failed by 1.3 ps (below)
   * - 51d3c9c
     - detailed routing to the stream, then ``make signoff``, in a copy of
       that folder (22:19 to 00:35)
     - ended: both levels SIGNOFF PASS, the frozen branch's own checks
       pass, the ECO level's clock report fails on slew (below)
   * - dca63c4
     - the kit ECO and ``make signoff``, in a copy of the 51d3c9c folder
       (02:41 to about 04:00, 29 December)
     - stopped by hand: the ECO level's sign-off failed its frozen group
       (below)
   * - 0ba31c6
     - detailed routing to the stream, then ``make signoff``, in the
       dca63c4 folder (04:10 to 06:51)
     - the release run: both levels SIGNOFF PASS, every own check passes

Synthesis, floorplan and placement were made once, at cd7c778, with the
same stage inputs as at aae5fca (by content); the tree stage, global and
detailed routing at 0fdbbeb, and the routed ECO and hold stages, final
report and stream at aae5fca.

Stage times at 14 threads: synthesis 3 min 14 s (104,516 cells), floorplan
and scan flops 1 min 24 s, placement 8 min 12 s (cd7c778); the tree stage
10 min 44 s (3,816 hold buffers), global route with repair 9 min 15 s (286
cells resized, 20 buffers and 2 clones for setup to its 80 ps margin, 256
hold buffers), detailed route 19 min 37 s (0 markers) (0fdbbeb); the routed ECO stage
1 min 30 s (no cell to swap), the routed hold stage 20 min 29 s (2 hold
buffers, every signal net routed again, 0 markers), final report and stream
4 min 45 s (aae5fca). From the tree stage to the stream the flow took
67 minutes; synthesis through placement 13.

The routed block at cd7c778: +8.2 ps of setup at SS
---------------------------------------------------

With the global-route stage's setup margin at 35 ps, the routed block of
cd7c778 read, in the routed ECO stage (OpenRCX, both corners)::

    leda: routed slack before the ECO: slow setup 8.2 hold 4.4; fast setup 258.9 hold -0.3;

Every endpoint but one read +60 ps or more at SS. The one, an 880 ps path
from ``u_sequencer.beat_index[2]`` through the next-index compare into
``u_sequencer.dec_ready``, read 43.8 ps on the global route's estimate and
8.2 ps routed: each of its 14 stages came out 2 to 7 ps slower, and its
clock 5.5 ps later, where the efgh block's worst endpoints had gained 7.7 ps
or more once routed. Its INVx1 and AO21x1 drive six and eight loads at 158
and 208 ps of slew. With release 1.1's 18.4 ps lost in the kit-update ECO,
the ECO level would have missed setup, and the specification's 40 ps for
the kit update was missed. 0fdbbeb raises the global-route stage's setup
margin to 80 ps (flow/config.mk): the stage then repaired to +80.3 ps on
its estimate and the routed block read +71.3 ps at SS.

The routed block at 0fdbbeb: V1.S.2
-----------------------------------

Sign-off of that block (``make signoff`` at 0fdbbeb) passed 27 groups and
failed DRC::

    FAIL  drc          3 of 4 items passed, 1524 s
            fail rule/V1.S.2: 2 of 'Min. corner-to-corner spacing between two V1 instances—both with a 5 nm M2 end-cap : 23nm' at (240.90, 16.03) in leda_sic, (170.27, 137.33) in leda_sic; stock blocks have none

Both markers lie between a VIA12 that the router dropped onto the M1 of an
ICGx8DC's CLK pin and one of the V1 cuts under the pin's own M2 strap, 10
nm apart in x and 18 nm in y (``clk_tree_l1_65_net`` at
``u_datapath.packer.storage[4].gate.icg_clone3``, ``clk_tree_l1_110_net`` at
``u_grid_store.one_word.u_buffer_gate.icg_clone22``). The router does not
know the rule. A scan of the routed database (a script outside the
repository, reading every router V1 cut against the V1 cuts of the cell
pins around it) found four such cuts within 23 nm diagonally, all at clock
gates' CLK pins; the DRC had run on 108 of the die's 540 windows. aae5fca
routes the routed hold stage and the kit ECO with V1 keep-outs over every
clock gate's pin cuts (flow/via_keepout.tcl, 6,672 on this block), taken off
after the route, and makes the routed hold stage always route again.

The block of aae5fca: sign-off passes, the clock report does not
------------------------------------------------------------------

With the keep-outs, the routed hold stage routed every net again with 0
markers, and the scan above finds no router V1 cut within 23 nm of a cell
pin's V1 cut. Sign-off of the frozen block (``signoff run
signoff/leda_sic.toml --record``, 6 jobs beside the ECO, 20:27 to 20:57)::

    SIGNOFF PASS leda_sic: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF
     - Hold SS / TT / FF
   * - ``func``
     - +57.1 / +225.3 / +281.3 ps
     - +4.4 / +7.3 / +2.8 ps
   * - ``shift``
     - +699.3 / +764.0 / +796.8 ps
     - +4.4 / +7.3 / +2.8 ps

and 104,509 synthesized and 109,629 placed cells, 14,600.4 um2 of cell
area, 507,896 um of wire, 63.08 mW at TT (clock network 7.89 mW, macros
45.78 mW, leakage 1.22 mW), drop 1.17% (8.21 mV), port skew 12.4 ps at SS,
clock-pin slew 38.7 ps at TT, worst signal slew 271.7 ps at SS (limit
320), DRC 0 violations on 108 of 540 windows (112,676 markers in the rules
that stock blocks also break, not judged), LVS pass, 0 of 111,222 signal
nets open, lines 99.5%, branches 98.6%, mutants 28 of 30 and 18 of 20 of
control (survivors 10 and 15; 94 and 109), bench figures 7,180 and 6,176
cycles.

The project's checks in the frozen branch: the flow checks pass in both
modes, the floorplan check passes (120 passed) and fails on its broken
settings (117 passed, 3 failed); four-state reset on the RTL, the
synthesized and the final netlist, scan shift through 9 chains of 10,561
flops, the SLVT share (12.9% of 109,629 cells) and the gate-idle check (12
runs) pass. The clock report fails on slew::

    mode   cor clock      regs   pins insertion   skew    slew  limit unclk result
    func   SS  clk       10477  12720     263.3   32.2    91.0   60.0     0 FAIL
    func   TT  clk       10477  12720     216.1   29.0    91.5   60.0     0 FAIL
    func   FF  clk       10477  12720     195.8   33.8    97.3   60.0     0 FAIL
    shift  SS  clk        1307  12720     259.7   23.6    91.0   60.0  9170 FAIL

Insertion, skew and the SRAM offsets (within 13.8 ps of their designed
values at SS) meet the plan; the slew misses are 10 CLK pins of clock-gate
clones. Nine of them hang on two level 1 drivers, ``clk_tree_l1_9``
(BUFx16f, 5 gates) and ``clk_tree_l1_10`` (BUFx12f, 4 gates), which the
tree stage left in the channel west of the last SRAM, 61.5 and 63.1 um from
their gates' centroid in the column east of it, over about 72 um of mostly
M6 wire; the drivers' own output slews read 32 and 34 ps, the gates 77 to
91 ps at SS. The tenth, ``u_datapath.lane[0].combine.gate.icg`` (61.4 ps),
hangs on ``clk_tree_l1_11``, 17 um from its gates' centroid with gates up
to 27 um away. Release 1.1's block read at most 58.0 ps; the tree stage is
the same, on the new netlist's placement.

9ec0baa (after 2c4aa09) makes the routed hold stage move each level 1
driver whose worst load pin reads over 50 ps of slew at either corner onto
its loads' centroid, legalized with the new cells, its nets routed again
with all the others. On this block that picks 8 drivers (worst load slews
50.1 to 97.3 ps), moved 11.2 to 63.1 um.

The ECO branch on this block: the kit-update ECO (8 threads) replaced 121
banned instances (the new netlist holds 121 AOI221x1 where release 1.1's
held 113), added 164 cells, moved none, and routed every signal net in
30.9 minutes with the keep-outs, 0 markers; its own timing under the
updated kit read +19.1 ps of setup at SS, the worst endpoint again
``u_sequencer.dec_ready`` (38 ps under the frozen block's worst by sign-off), and
+6.4 ps of hold at FF. Its sign-off had passed 23 groups (routing, slack,
clocks, LVS and the rest) when it was stopped; DRC, gate simulation and
mutants had not reported.

The run at 9ec0baa
------------------

A copy of the build folder (its stamps and dates kept) in a clone of
9ec0baa; the stages up to detailed routing and fill are the 0fdbbeb ones.
The routed ECO stage (21:28 to 21:30) read as before; the routed hold
stage (21:30 to 21:52) put 2 hold buffers in and moved 7 level 1 drivers::

    leda: clk_tree_l1_120 moved 12.5 um onto its 5 loads' centroid (worst load slew 55.3 ps)
    leda: clk_tree_l1_9 moved 61.5 um onto its 5 loads' centroid (worst load slew 97.3 ps)
    leda: clk_tree_l1_10 moved 63.1 um onto its 4 loads' centroid (worst load slew 80.3 ps)
    leda: clk_tree_l1_11 moved 17.1 um onto its 5 loads' centroid (worst load slew 61.7 ps)
    leda: clk_tree_l1_58 moved 16.2 um onto its 5 loads' centroid (worst load slew 53.2 ps)
    leda: clk_tree_l1_64 moved 15.9 um onto its 5 loads' centroid (worst load slew 57.7 ps)
    leda: clk_tree_l1_63 moved 13.7 um onto its 5 loads' centroid (worst load slew 53.7 ps)
    leda: 18 nets changed; all 111206 routed signal nets are routed again on the guides
    leda: 6672 V1 keep-outs over the pin cuts of 1 masters matching ICG*

and routed every net again with 0 markers; the stream was written at
21:58 and ``make signoff`` started. ``make check-clock`` on the streamed
block, run beside it into a folder of its own, passes at every corner in
both modes::

    mode   cor clock      regs   pins insertion   skew    slew  limit unclk result
    func   SS  clk       10477  12720     262.4   27.3    59.0   60.0     0 ok
    func   TT  clk       10477  12720     211.7   23.1    56.2   60.0     0 ok
    func   FF  clk       10477  12720     187.2   24.9    56.4   60.0     0 ok
    shift  SS  clk        1307  12720     259.2   23.4    59.0   60.0  9170 ok

with every SRAM within 14.2 ps of its designed offset at SS (``rm_buffer``).
The worst clock-path slew is now at ``clk_tree_l3_5_1/A``, a level 3
buffer's input, 59.0 ps at SS: 1.0 ps of room, where release 1.1's ECO read
0.9 ps more than its frozen block.

Sign-off of this frozen block (``make signoff``, 6 jobs, from 21:58) failed
its slack group at FF::

    FAIL  slack        34 of 36 items passed, 273 s
            fail hold/func/FF: -0.001319 ns (at least 0), u_turbo_encoder.writer.y2_low[36]$_DFF_P_/QN to u_turbo_encoder.writer.y1_low[42]$_DFF_P_/SI; 1 of 22960 endpoints miss, by 0.001319 ns in all
            fail hold/shift/FF: -0.001319 ns (at least 0), u_turbo_encoder.writer.y2_low[36]$_DFF_P_/QN to u_turbo_encoder.writer.y1_low[42]$_DFF_P_/SI; 1 of 22960 endpoints miss, by 0.001319 ns in all

A shift path between two registers of the writer's gated groups, whose
level 1 drivers moved. The routed hold stage repairs hold before it moves
the drivers, on the parasitics extracted before the move, so a move that
shifts one group's clock against another's can leave a hold miss that no
later stage repairs. The run was stopped at 22:15, its ECO branch in the
kit ECO's route.

The run at 51d3c9c
------------------

51d3c9c moves the drivers in the hook before detailed routing instead
(flow/detail_route.tcl, flow/clock_driver_move.tcl), on the global route's
estimate, where the same rule picks 9 drivers (the 8 above and
``clk_tree_l1_13``; worst load slews 50.0 to 110.1 ps on the estimate),
legalizes them with every other cell locked and routes their nets globally
again; detailed routing, the routed ECO and the routed hold stage follow as
in the flow, so every hold repair sees the moved tree. A dry run of the
hook on 0fdbbeb's global route moved those 9 and passed the placement
check.

Detailed routing ended with 0 markers. The routed block read +61.0 ps of
setup at SS and -1.6 ps of hold at FF before the routed hold stage, which
put 15 hold buffers in for 16 endpoints under its 3 ps margin and routed
every net again with 0 markers. Sign-off of the frozen block (28 passed,
SIGNOFF PASS) read setup +56.3 ps at SS and hold +5.3 / +9.3 / +1.8 ps at
SS / TT / FF, and every project check of the frozen branch passed, the
clock report at every corner in both modes among them::

    mode   cor clock      regs   pins insertion   skew    slew  limit unclk result
    func   SS  clk       10477  12720     262.9   27.7    59.0   60.0     0 ok
    func   FF  clk       10477  12720     188.2   25.9    56.5   60.0     0 ok

The kit ECO's level also passed sign-off (29 passed; setup +17.1 ps at SS,
hold +6.1 ps at FF), but its clock report failed::

    func   SS  clk       10477  12720     268.5   27.9    63.3   60.0     0 FAIL
    func   TT  clk       10477  12720     216.1   24.3    60.3   60.0     0 FAIL
    func   FF  clk       10477  12720     191.0   26.0    60.4   60.0     0 FAIL

The pin is ``clk_tree_l3_5_1/A``, 87 um of trunk wire (M4 and M5) from
``clk_tree_l4_0_3``. The five level 4 drivers stand together at the spine's
tap, and this one drives four loads over 139.5 um. The updated extraction
rules add 4.3 ps there. No other clock pin of the ECO read over 56 ps. A
BUFx24 in place of the BUFx16f driver gives 61.8 ps by the timer, so the
wire, not the driver, sets the slew.

The run at dca63c4 and its cause
--------------------------------

dca63c4 made the kit ECO's edit stage move a clock buffer whose input read
over 56 ps under the updated rules onto the midpoint between its driver
and its own loads' centroid. On this block it moved ``clk_tree_l3_5_1``
26.7 um, and the routed ECO read 48.4 ps at that pin and at most 49.1 ps on
the net at SS under the updated rules. The ECO's sign-off failed its frozen
group::

    FAIL  frozen       4 of 6 items passed, 279 s
            fail clock_tree: 1 changes: clk_tree_l3_5_1 (was BUFx12f_ASAP7_75t_SL on clk_tree_l4_0_3.Y at 179.442 146.34 R0, is BUFx12f_ASAP7_75t_SL on clk_tree_l4_0_3.Y at 162.0 126.63 MX)
            fail placement: 1 changes: clk_tree_l3_5_1 (was 179.442 146.34 R0, is 162.0 126.63 MX)

The ECO's configuration keeps the frozen block's clock tree and every
placed cell, so the margin must come with the frozen block. The ECO's own
setup at SS there was +4.6 ps (the ``dec_ready`` path, whose data part came
out 16 ps slower on the ECO's new routing of every net). The run was
stopped at about 04:00 in the ECO branch's own checks.

0ba31c6 takes the edit out of the ECO and puts the same move in the hook
before detailed routing, for tree buffers above level 1 whose input reads
over 70 ps on the global route's estimate. On 0fdbbeb's global route the
estimate reads 74.7 ps at ``clk_tree_l3_5_1/A`` and 68.1 ps or less at every
other tree input; after the move it reads 62.2 ps.


The run at 0ba31c6: release 1.1.1
---------------------------------

A fresh clone of 0ba31c6 with the dca63c4 build folder: ``make gds
NUM_CORES=14`` (04:10 to 05:08; the content stamps remade detailed routing
and everything after it) and ``make signoff`` (05:08 to 06:51), which ended
``PASS make signoff``. The hook moved the 9 level 1 drivers and
``clk_tree_l3_5_1`` (26.7 um, 74.7 ps on the estimate). Detailed routing
ended with 0 markers; routed setup at SS +58.6 ps and hold at FF -1.5 ps
before the routed hold stage, which put 13 hold buffers in and routed every
net again with 0 markers.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup SS / TT / FF (``func``)
     - Hold SS / TT / FF
     - Clock report at SS: insertion, skew, slew
   * - ``leda_sic``
     - +58.5 / +224.9 / +281.5 ps
     - +3.0 / +6.5 / +3.1 ps
     - 262.4, 27.1, 49.8 ps
   * - ``leda_sic_eco``
     - +9.8 / +217.8 / +274.8 ps
     - +10.1 / +12.1 / +6.0 ps
     - 267.8, 26.5, 52.2 ps

Sign-off: ``SIGNOFF PASS leda_sic: 28 passed`` and ``SIGNOFF PASS
leda_sic_eco-base: 29 passed``. The kit ECO replaced 121 banned cells,
added 203, moved none (its frozen group passes), and routed every signal
net in 37.5 minutes with 0 markers. The ECO level's setup at SS, +9.8 ps,
is on the ``dec_ready`` path again; it was +17.1 ps on the 51d3c9c block
and +4.6 ps on the dca63c4 ECO, since the ECO routes every net again and
that path's 14 stages move by some ps with each route.

``make release`` on the same build folder, in a fresh clone of b7483f7
(documents only since 0ba31c6), 15:15 to 16:06 UTC on 29 December, ended
``PASS make release``: ``SIGNOFF PASS leda_sic: 29 passed`` (not applicable:
frozen, antenna, rebuilt, levels, faults) and ``SIGNOFF PASS
leda_sic_eco-base: 30 passed`` (not applicable: antenna, rebuilt, levels,
faults), with the figures of the table above (setup, hold, 63.0 mW, IR
1.17%, DRC 0, mutants 28 of 30 and 18 of 20).


From an empty folder at ce939a3
-------------------------------

ce939a3 makes the hook's two moves share ``leda::load_centroid`` and
``leda::clock_driver``, a detailed-routing input. Before the run, the
changed hook was run on the 0ba31c6 folder's global-route database (ORFS
``run`` at 4 threads): the same 10 moves with the same slews, and all 191
tree cells where the released routed block has them.

A fresh clone of ce939a3 with an empty build folder, one command:
``make gds NUM_CORES=14 && make signoff && make release``, 15:31 to 19:52
UTC on 29 December (the flow to the stream 15:31 to 17:08, beside the
release-bar run above until 16:06; ``make signoff`` 17:08 to 18:59; ``make
release`` 18:59 to 19:52). It ended ``PASS make signoff`` and ``PASS make
release``: ``SIGNOFF PASS leda_sic: 28 passed`` and ``SIGNOFF PASS
leda_sic_eco-base: 29 passed``, then 29 and 30 passed with the release bars.

Against the 0ba31c6 folder (md5 of each file): the placed, tree, global-route,
routed and final databases, the final netlist and DEF, and the ECO's final
database and netlist are identical; the synthesized netlist differs only in
its source-path attributes, and the streams only in their BGNLIB and BGNSTR
date records (150 records, every other record equal). The ``--record`` of
``make signoff`` rewrote runs/signoff.csv unchanged. Every figure of the
table above is therefore this run's as well.
