Clock tree of release 1.1
=========================

This record follows the designed ``clk`` tree of release 1.1
(doc/plan.rst, Clocks and test, Release 1.1 tree) from its first build to
the attempt that meets the plan's tree targets at the tree stage, and the
attempt that then builds the tree to the 43 ps aim of the updated-kit
margin. Attempts A and B are the variant ``tree11``, attempt C the variant
``tree11c``, all on the released placement of release 1.0. Attempt B alone
went on through global routing; none was routed in detail.

How the runs were made
----------------------

The build folder was seeded by copying the release run's build (``base``,
runs/release-1.0.rst): the results of synthesis, floorplan and placement
(``1_*``, ``2_*``, ``3_*``, ``clock_period.txt``, ``mem.json``), its
objects, the logs and reports of those stages, and its stamps renamed to
``tree11``. The tree stage then ran with::

    make cts FLOW_VARIANT=tree11 CLOCK_TREE=designed NUM_CORES=4 \
      -o build/flow/results/asap7/leda_sic/tree11/3_place.odb

The ``-o`` keeps ``make`` from rebuilding the placement. Attempt C ran the
same way in a build folder of its own (variant ``tree11c``), seeded by
copying the same results, objects, logs, reports and placement stamps from
the ``tree11`` folder, with the stamps renamed to ``tree11c``. The RTL of the head
hashes differently from that of the release run, because its checks changed
since (README, RTL freeze), so the synthesis stamp differs although the
synthesized netlist is the same. The flow printed only ``Inputs of cts
changed`` and started at the tree stage.

``CLOCK_TREE=designed`` leaves the stamps of the default variants as they
were. The stamps of ``base`` were computed by the Makefile before and after
the change, each in a scratch folder that held copies of the release run's
nine stamps (``make -f <Makefile> BUILD=<scratch>/flow FLOW_VARIANT=base
<scratch>/flow/stamps/base/<stage>.inputs`` for every stage). The two
Makefiles wrote byte-identical stamps for all nine stages, and eight of them
equal the release run's (sdc, floorplan, place, cts, grt, drt, eco, final).
The synthesis stamp differs from the release run's with both Makefiles, by
the RTL hashes above.

Each attempt was judged with ``scripts/clock_report.tcl`` in ``func`` mode
at SS, TT and FF, once with the tree stage's own wire model
(``CLOCK_PARASITICS=placement_m5``: clock wires on M5, 19.3 ohm/um) and once
with the kit's placement estimate (``placement``: clock wires at 51 ohm/um),
and with a second SDC file holding the release 1.1 limit
``set_max_transition 60 -clock_path [get_clocks {clk cfg_clk}]``. The
hold buffers were traced through buffers to the pins that they protect, as
runs/clock-tree.rst did.

Planning runs
-------------

Before each flow attempt, the hooks' tree building and balancing ran in a
session of their own on the same placement (ORFS ``run``, 4 threads, no
timing repair), runs ``tree11-p1`` to ``tree11-p14``. The figures are the
hooks' own, at SS on the M5 model, before and after balancing.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Latest before / after balancing (ps)
     - Skew after (ps)
     - What it showed
   * - p1
     - first build: leaves of 20 registers and 40 um, levels of 5
     - 330.2 / 329.9
     - 28.7
     - one root net of six loads over 128 um: 144 ps edge at the far level 3
       driver, 46.5 ps of wire
   * - p2
     - small BUFx4f for the SRAM branch at the port, drivers pulled towards
       their parents
     - 317.8 / 317.1
     - 34.9
     - port 17.3 ps instead of 21.9; a level 1 driver pushed out of
       ``grid_h0`` served a clone 48 um away across the macro
   * - p3
     - levels 1 and 2 kept within the channels, drivers side by side above
       40 fF
     - 289.6 / 291.1
     - 23.8
     - the flow attempt A
   * - p4
     - leaves cut along the scan chains
     - not balanced
     - 
     - 3,521 leaves: the chains change gated group every 3.3 flops on average
       (3,241 runs of one gate's flops in 10,560); taken out
   * - p5
     - three pull passes
     - 289.5 / 288.7
     - 25.6
     - level 1 edges grew from 31 to 77 um; the port registers of
       ``grid_store.stream[0]`` 41 ps after the mean at FF; taken out
   * - p6
     - root and level 3 drivers centred between parent and loads
     - 286.2 / 286.2
     - 29.4
     - longest root edge 78.5 um, but 65.8 ps at level 2 inputs and 42.2 ps
       of skew at FF
   * - p7
     - root drivers for 25 fF, one SRAM branch driver per group
     - 278.1 / 278.1
     - 22.7
     - the spine repeater now drove six drivers spread along their sectors:
       77.3 ps at their inputs
   * - p8
     - only level 3 centred
     - 279.7 / 279.7
     - 26.4
     - 63.4 ps at two root inputs, pulled apart towards the pin
   * - p9
     - root drivers kept together at the spine's end
     - 286.3 / 285.7
     - 25.8
     - 78.2 ps at the root inputs: the spine's second edge (73 um) carried
       14 fF of root inputs
   * - p10
     - spine cut where both edges see equal wire delay
     - 285.1 / 285.1
     - 24.9
     - worst clock-path edge 59.3 ps; the flow attempt B
   * - p11
     - level 1 groups split above 30 fF, root drivers at 20 fF, spine and
       SRAM legs with no edge over 75 um, leaves split above 30 fF
     - 292.0 / 291.5
     - 22.8
     - spine 30.3 and 34.0 ps, SRAM legs 40.6 ps; root edges unchanged
       (60.1 ps); a level 1 driver 23 um from its four clones still read
       50.7 ps; 10 tree nets over 43 ps
   * - p12
     - root moved to the point nearest its level 3 drivers, each sector
       driver at the centre of its own loads
     - 292.8 / 292.8
     - 24.7
     - root edges 61.3 ps, level 3 51.6 ps, level 1 50.1 ps; 12 nets over
       43 ps; taken out
   * - p13
     - drivers of levels 2 and 1 pulled until both edges see the same Elmore
       delay, with their loads at the far end
     - 293.7 / 294.1
     - 21.8
     - level 1 39.8 ps, but level 3 edges grew to 78 um and 68.8 ps; 9 nets
       over 43 ps; the Elmore rule kept for level 1 only, the flow attempt C
   * - p14
     - after attempt C: one root driver for each level 3 input (ten root
       drivers)
     - 297.7 / 298.2
     - 20.7
     - root edges 52.2 ps, level 3 46.1 ps, spine 41.3 ps, level 2 still
       53.8 ps; 11 nets over 43 ps, worst edge 53.8 ps, but the spine's last
       edge into ten inputs costs 6 ps of insertion (1.8 ps left under
       300 ps); not built by the flow

Attempts
--------

Tree-stage figures of the three flow attempts, beside the release run's tree
stage (``base``, read from its ``4_cts.odb`` with the same script and
models). Times in ps.

.. list-table::
   :header-rows: 1

   * - Tree stage
     - ``base`` (release 1.0)
     - ``tree11`` A
     - ``tree11`` B
     - ``tree11c`` C
   * - Register insertion / skew at SS, M5 model
     - 504.8 / 107.2
     - 291.5 / 23.3
     - 285.1 / 24.9
     - 292.2 / 19.1
   * - Register insertion / skew at TT and FF, M5 model
     - not measured
     - 237.3 / 25.8; 212.4 / 30.7
     - 232.8 / 25.1; 207.9 / 29.7
     - 235.3 / 22.8; 208.0 / 26.7
   * - Register insertion / skew at SS, placement estimate
     - 604.7 / 177.7
     - 388.5 / 74.1
     - 379.7 / 69.4
     - 370.5 / 59.7
   * - SRAMs within 20 ps of the designed offset, M5 model (largest error)
     - 5 of 7 (``grid_h0`` 22.7)
     - 7 of 7 (``cb_nat`` 16.0)
     - 7 of 7 (``grid_h0`` 9.1)
     - 7 of 7 (``grid_h1`` 1.9)
   * - SRAMs within 20 ps, placement estimate
     - 4 of 7
     - 0 of 7
     - 0 of 7
     - 0 of 7
   * - Worst clock-path edge at SS, TT and FF, M5 model
     - 197.0 at SS
     - 82.2, 80.2, 80.8 (7 pins over 60 at SS)
     - 59.3, 56.6, 56.7 (none over 60)
     - 60.1, 57.5, 57.7 (1 pin over 60 at SS)
   * - Worst clock-path edge at SS, placement estimate
     - 409.0
     - 168.4
     - 115.0
     - 117.2
   * - Tree pins over 45 / 43 ps at SS, M5 model
     - not measured
     - not measured
     - 69 / 83
     - 44 / 51
   * - Register clock pins over 40 / 60 ps at SS, M5 model
     - not measured
     - 0 / 0 (worst 38.2)
     - 0 / 0 (worst 37.3)
     - 0 / 0 (worst 37.7)
   * - ``cfg_clk`` at SS, M5 model (tree builder's)
     - 89.7 insertion, 37.9 edge
     - 90.8, 38.7
     - 90.8, 38.7
     - 90.8, 38.7
   * - Hold buffers of the tree stage (endpoints repaired)
     - 7,102
     - 4,234 (2,941)
     - 4,098 (2,935)
     - 3,931 (2,836)
   * - of them protecting SDFH SI / SDFH D / other pins
     - 5,355 / 649 / 1,837
     - 2,768 / 627 / 925
     - 2,722 / 520 / 987
     - 2,470 / 628 / 895, and 2 SRAM inputs
   * - Worst setup / hold after the stage (flow)
     - +20.06 / +9.78
     - +20.47 / +9.63
     - +20.69 / +9.91
     - +21.46 / +9.92
   * - Clock cells of ``clk`` (pad cells among them)
     - not counted
     - 1,109 (251)
     - 1,128 (266)
     - 1,217 (254)
   * - Cells after the stage (legalizer's count)
     - 110,945
     - 108,237
     - 108,101
     - 107,936
   * - Wall time of the stage
     - 21:23 at 8 threads
     - 15:57 at 4 threads
     - 16:40 at 4 threads
     - 16:58 at 4 threads

All three attempts have 653 leaves: 562 gate groups (the 65 gates and 497 clones)
and 91 leaf buffers for the 1,306 registers on ``clk`` itself, then 135, 30,
6 and 1 nodes above them. Attempt A, built by the hooks of planning run p3
(not kept apart), had a root of three drivers at the centre of the six level
3 drivers, whose edges ran up to 118 um after the pull; its seven pins over
60 ps were level 3 inputs at the far ends of those edges and a pad cell.
Attempt B, with the hooks of planning run p10, gives the root
five drivers of at most 25 fF each, centres each level 3 driver between the
root and its loads (longest edge 93 um), and cuts the 146 um spine at 91 and
56 um. Its tree stage printed::

    leda: registers before balancing: earliest 228.3, median 263.5, latest 285.1 ps (M5 wire model)
    leda: balancing to 277.8 ps, percentile 95 of 653 leaves
    leda: registers after balancing: earliest 260.0, median 274.6, latest 285.1 ps, skew 25.1 ps
    leda: 1128 clock cells, 266 of them pads; registers earliest 260.2, median 274.8, latest 285.1 ps, skew 24.9 ps
    [INFO RSZ-0046] Found 2935 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4098 hold buffers.
    worst slack max 20.69
    worst slack min 9.91

and the clock report at SS on the M5 model::

    clk: 10476 register clock pins: latest 285.1 ps at u_datapath.lane[0].combine.part_high[0][42]$_DFF_P_/CLK,
      earliest 260.2 ps at u_datapath.packer.held[0][5]$_DFF_P_/CLK, median 274.8 ps
    clk: SRAM grid_h0 arrival 123.8 ps, offset -150.9 ps, designed -160 ps
    clk: worst slew 59.3 ps at clk_tree_l3_1_1/A
    PASS clock_report func SS

It passes at TT and FF as well on this model. The specification's stage
table gives its latest path: seven cells of 24.0 to 29.6 ps, 82.8 ps of
wire and 17.3 ps at the port.

Attempt C
---------

Attempt C builds the tree to 43 ps at SS on the M5 model, the 60 ps limit
over the release 1.0 routed factor (1.3) and the kit update's rise on the
wire (about 1.074), because the ECO cannot repair the frozen tree. Planning
runs p11 to p13 (table above) chose its changes against attempt B:

- level 1 groups get a second driver above 30 fF instead of 40 fF, since
  B's level 1 nets of 34 to 37 fF into clones read 51 to 58 ps;
- the root's sectors are split above 20 fF instead of 25 fF (six root
  drivers instead of five);
- the spine and the SRAM legs get one edge more while any edge is over
  75 um (two spine repeaters, and two on the east SRAM leg);
- a level 1 driver is pulled towards its parent only until its edge above
  and its longest edge below see the same Elmore delay, with its loads at
  the far end;
- a leaf is split when its estimated load is over 30 fF (none was);
- the balancing pads are SLVT only (BUFx4 LVT dropped);
- the tree stage prints the worst far edge below each kind of tree cell and
  the number of tree nets over the aim.

Its tree stage printed::

    leda: registers before balancing: earliest 222.3, median 272.1, latest 291.9 ps (M5 wire model)
    leda: registers after balancing: earliest 273.2, median 283.1, latest 292.2 ps, skew 19.0 ps
    leda: 1217 clock cells, 254 of them pads; registers earliest 273.1, median 283.4, latest 292.2 ps, skew 19.1 ps
    leda: edges below clk_sram         worst  40.6 ps at clk_sram_2/A
    leda: edges below clk_pin_buffer   worst  30.3 ps at clk_spine_1/A
    leda: edges below clk_spine        worst  34.0 ps at clk_tree_l4_0_5/A
    leda: edges below clk_tree_l4      worst  60.1 ps at clk_tree_l3_1_1/A
    leda: edges below clk_tree_l3      worst  48.4 ps at clk_tree_l2_2_1/A
    leda: edges below clk_tree_l2      worst  53.8 ps at clk_tree_l1_54/A
    leda: edges below clk_tree_l1      worst  36.2 ps at u_grid_store.one_word.u_buffer_gate.icg_clone32/CLK
    leda: edges below gate_leaf        worst  37.7 ps at u_datapath.packer.storage\[10\].data\[26\]$_DFF_P_/CLK
    leda: 14 of 1218 clk tree nets have a far edge over 43 ps (M5 wire model, slow corner)
    [INFO RSZ-0046] Found 2836 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3931 hold buffers.
    worst slack max 21.46
    worst slack min 9.92

and the clock report at SS on the M5 model::

    clk: SRAM grid_h0 arrival 124.0 ps, offset -159.3 ps, designed -160 ps
    clk: worst slew 60.1 ps at clk_tree_l3_1_1/A
    FAIL clock_report func SS: clk: slew 60.1 ps at clk_tree_l3_1_1/A over the limit of 60.0 ps

The spine (34.0 ps), the SRAM legs (40.6 ps) and level 1 (36.2 ps) now meet
the aim, and the tree has 44 pins over 45 ps against B's 69, and 14 nets
over 43 ps against B's 25 by the same count. Skew fell to 19.1 ps at SS and
26.7 ps at FF. Three things did not improve. The root's edges still run 82
to 90 um to the level 3 drivers in the west and south-west, and the far one
reads 60.1 ps, 0.1 ps over the limit, so attempt C fails the clock report at
SS where attempt B passed by 0.7 ps. The level 1 drivers now stand nearer
their clones, which lengthens the level 2 edges above them (53.8 ps at
worst). And the changes cost 7.1 ps of insertion (292.2 ps), which is about
what the kit update is expected to add. Its hold buffers fell to 3,931, but
197 of them now sit on the read data of ``grid_h0``, which the tree clocks at
-159 ps against registers within 19 ps (attempt B: 12). The plan gives the
SRAM offsets that would avoid them as a proposal.

Attempt C's database is
``build/flow/results/asap7/leda_sic/tree11c/4_cts.odb`` of its own build
folder. Attempt B remained the one to route. The tree hooks of commit
8e7fd2b build attempt B, those of 1cdc79c to 062cae3 attempt C, and from
e2bddf2 on B's hooks are back, with attempt E's settings.

Hold
----

The hold buffers fell from 7,102 to 4,098, mostly on the shift paths (SI
pins: 5,355 to 2,722). In attempt B the clock of a chain's next flop at FF
lies within 10 ps of the flop before it on nearly all of the 10,551 shift
paths; 5,400 of them stay inside one leaf, where OpenSTA's reconvergence
credit leaves about +18 ps of hold slack at FF. The chains change gated
group every 3.3 flops, so the other paths cross leaves, and the about
2,600 whose capture clock is 0 to 10 ps later than the launch fall under the
flow's 10 ps margin and are repaired. The SRAM inputs need none in attempt
B, but the read data of ``grid_h0`` took 12 (specification, SRAM clock
branch). Attempt C inserted 3,931: 2,470 protect ``SI`` pins, 628 ``D``
pins (the capture registers of ``grid_h0``'s read data among them, behind
197 hold buffers on its ``rd_out`` nets), 895 other pins and 2 the inputs
of ``cb_int``.

Global route of attempt B
-------------------------

Attempt B went through the global-route stage with the hooks of 8e7fd2b,
in its own build folder (``make grt FLOW_VARIANT=tree11
CLOCK_TREE=designed NUM_CORES=8 -o .../3_place.odb``, 22:05 to 00:04 UTC,
beside a clean CI run and tree-stage runs of attempt C). Against the
release run's stage (``base``, 8 threads, runs/release-1.0.rst), from the
stage's own log with global-route parasitics:

.. list-table::
   :header-rows: 1

   * - Global-route stage
     - ``base`` (release 1.0)
     - ``tree11`` B
   * - Hold endpoints under the 20 ps margin before repair
     - 8,002
     - 8,060
   * - Hold buffers of the repair, then of the pass on the final parasitics
     - 7,977, 50 and 4
     - 7,577 and 36
   * - Hold buffers of the tree and global-route stages together
     - 15,133
     - 11,711
   * - Setup after repair at SS (repair's own figure, 35 ps margin)
     - +35.8 ps
     - +35.5 ps
   * - Hold after the final pass
     - 20.0 ps
     - 20.0 ps
   * - Cells at the end of the stage
     - 119,037
     - 115,766
   * - Stage wall time
     - 1 h 57 min 27 s
     - 1 h 58 min 54 s

The tree removed 3,004 hold buffers at the tree stage and global routing
then repaired almost as many endpoints as on the release tree: the flow's
global-route margin of 20 ps sits above the tree stage's 10 ps, and
about 8,000 endpoints of either tree lie between the two. Among the
first endpoints repaired were the write-data inputs of ``cb_nat`` (the
SRAM whose designed offset, +15 ps, the plan now proposes to move to about
-85 ps). The stage's time is therefore unchanged. The clock report was not
run on the global-route database, and detailed routing has not started.

Checks on the clones
--------------------

The tree-stage database of attempt B (``4_cts.odb``, 497 clones, 562
ICGx8DC) went through the checks that the clones must pass, each in a
scratch folder of its own and with the release run's synthesized netlist
as the reference:

- Sign-off's logic groups, ``signoff run --only equiv,structure,rtl,crossings``
  with a scratch copy of ``signoff/leda_sic.toml`` whose ``odb`` names that
  database (3 jobs, 7 minutes): all four pass. ``equiv`` proves the netlist
  with its clones equal to the synthesized one (compared with ``scan_en`` at
  0, the scan outputs not compared, as on the release); ``rtl`` rests 75 of
  33,123 compare points on 20,000 random cycles, as it does on the release.
- ``scripts/scan_shift.py`` on the database with the release's chain
  report: ``PASS scan_shift: 9 chains of 10560 flops`` (8 min 50 s).
- ``scripts/xcheck.py`` on a netlist written from it by ``write_verilog``:
  ``XCHECK PASS`` (40 s).

The floorplan check and the rest of ``make check-all`` were not run on it.

Detailed route of attempt B
---------------------------

Attempt B's global-route database went on through detailed routing, the
routed ECO, the final report and the stream with the hooks of 8e7fd2b, in
its own build folder (``make final FLOW_VARIANT=tree11 CLOCK_TREE=designed
NUM_CORES=8``, 00:53 to 02:28 UTC on 2026-12-27, beside the global route of
attempt D at 6 threads and its detailed route at 7). Detailed routing took
1 h 14 min 16 s (the release run's, alone at 8 threads: 51 min 32 s) and
ended with 0 markers. The routed ECO (``flow/eco.tcl``) read::

    leda: routed slack before the ECO: slow setup 51.8 hold 6.7; fast setup 298.8 hold 4.5;
    leda: 0 cells to swap to another flavour (reports/eco_swaps.rpt)

.. image:: clock-tree-1.1-B.png
   :alt: Routed clock nets of attempt B

The routed clock nets of attempt B (the final report's clock picture,
scaled): the clock pin at the top of the north gap, the macros as empty
boxes along the north edge, and the tree's nets over the register areas
between and below them.

Clock report on routed parasitics
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/clock_report.tcl`` on the final database of attempt B, with
OpenRCX parasitics (``make -f scripts/checks.mk check-clock``, the inputs
and folder of this build), and each mode's SDC read together with a scratch
file that holds the specification's clock-path limit
(``set_max_transition 60 -clock_path [get_clocks {clk cfg_clk}]``), since
the constraint files carry none yet. Times in ps::

    mode   cor clock      regs   pins insertion   skew    slew  limit unclk result
    func   SS  clk       10476  12739     266.6   30.9    55.3   60.0     0 FAIL
    func   SS  cfg_clk      84    108      85.8    2.9    31.7   60.0     0 ok
    func   TT  clk       10476  12739     218.5   29.6    52.1   60.0     0 ok
    func   TT  cfg_clk      84    108      64.1    2.9    21.0   60.0     0 ok
    func   FF  clk       10476  12739     197.0   34.4    53.4   60.0     0 ok
    func   FF  cfg_clk      84    108      51.9    3.0    18.3   60.0     0 ok
    shift  SS  clk        1306  12739     263.2   26.9    55.3   60.0  9170 ok
    shift  TT  clk        1306  12739     210.7   20.8    52.1   60.0  9170 ok
    shift  FF  clk        1306  12739     186.5   23.1    53.4   60.0  9170 ok

(``cfg_clk`` reads the same in both modes; in ``shift`` the gates are held
open by ``scan_en`` and OpenSTA passes no edge through them, so the 9,170
gated registers are counted as unclocked there, as in release 1.0.)

- Register insertion 266.6 ps and skew 30.9 ps at SS on routed parasitics,
  against 300 and 40 ps: both met. The tree stage's M5 model read 285.1 and
  24.9 ps: the routed registers came 23.7 ps earlier at the median (251.1
  against 274.8 ps) and 18.5 ps earlier at the latest.
- Every pin of both trees is under the 60 ps limit at every corner and mode:
  55.3 ps at worst (SS, the clock pin of ``u_grid_store.stream[0]``'s port
  gate), where the M5 model read 59.3 ps. On this tree the routed edge is at
  most the model's on the worst pins, not 1.3 times it.
- One SRAM misses its designed offset, ``grid_h0`` (-137.5 ps against -160,
  22.5 ps off). The others lie 2.3 to 19.7 ps off: ``grid_y0`` -126.3
  (-140), ``grid_y1`` -110.3 (-130), ``grid_h1`` -61.0 (-80),
  ``rm_buffer`` -76.6 (-90), ``cb_int`` -22.7 (-25), ``cb_nat`` +18.3 (+15).
  Routing moved each macro's offset later than the tree stage had built it
  (routed less tree-stage offset): ``grid_y0`` +15.7, ``grid_h0`` +13.5,
  ``grid_y1`` +17.7, ``grid_h1`` +17.0, ``rm_buffer`` +13.4, ``cb_int`` and
  ``cb_nat`` +3.3 ps, because the registers' paths, which carry more wire,
  came out faster than the model by more than the branch did. ``grid_h0``
  hangs on its group's buffer with no pad cell (its branch cells are
  ``clk_sram_root`` BUFx4f, ``clk_sram_drive_0``, ``clk_sram_0`` and its own
  BUFx12f, all SLVT), so no swap or pad can bring it earlier: its
  designed offset of -160 ps is out of this branch's reach once routed.

Hold on routed parasitics
~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/slack_dump.tcl`` on attempt B's global-route database (the global
route's estimate) and on its routed database (the ECO stage's OpenRCX
parasitics), compared by ``scripts/slack_delta.py`` (routed less
estimated, ps)::

    corner check   ends    mean     p01     p05   worst min before min after under 0
    slow   min    19217   -3.47  -14.44   -9.22  -34.27      25.95      6.70       0
    slow   max      972   27.64    5.49   11.81    2.84      35.54     51.76       0
    fast   min    22731   -3.13  -19.43  -12.46  -38.19      20.00      4.52       0

Hold at FF by the slack that the global route left and by the kind of
endpoint (a scratch script over the same two dumps):

.. list-table::
   :header-rows: 1

   * - Endpoint, slack at global route (ps)
     - Endpoints
     - Worst / 1st percentile / median change (ps)
     - Fell by more than 10 ps
   * - ``SI``, 20 to 25
     - 3,754
     - -15.5 / -9.8 / -1.5
     - 32
   * - ``SI``, 25 to 30
     - 4,886
     - -15.4 / -8.8 / -1.8
     - 20
   * - ``D``, 20 to 25
     - 1,481
     - -18.3 / -11.5 / -1.8
     - 24
   * - ``D``, 25 to 30
     - 1,036
     - -17.3 / -11.5 / -2.3
     - 20
   * - other pins, 20 to 25
     - 265
     - -12.1 / -11.7 / -7.4
     - 12

With this tree too, routing takes up to 18 ps of hold from the global
route's estimate, but on about 1% of the endpoints only. The worst routed
endpoint, ``u_sequencer.cb_beat_data[40]`` (``D``), fell from 21.0 to
4.5 ps.

Where the hold buffers are
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each hold buffer of attempt B, followed forward through buffers to the
first other pin (a scratch script on ``4_cts.odb`` and ``5_1_grt.odb``):

.. list-table::
   :header-rows: 1

   * - Database
     - Hold buffers
     - ``SI``
     - ``D``
     - ``INVx1`` ``A``
     - ``NOR2x1`` / ``NAND2x1``
     - other
   * - tree stage
     - 4,098
     - 2,603
     - 1,225
     - 153
     - 62 / 31
     - 24
   * - after global routing
     - 11,711
     - 8,854
     - 1,495
     - 916
     - 200 / 97
     - 149

Three quarters of them protect scan inputs. A shift path that stays inside
one leaf has about 18 ps of hold slack at FF before repair (clock-to-output
less the hold time and the 8 ps uncertainty); on the tree-stage database
4,460 ``SI`` endpoints lay between 15 and 20 ps and 1,875 between 10 and
15 ps (placement estimate). The global-route stage's 20 ps margin, which
release 1.0 took from its builder tree's routed fall (runs/closure.rst),
therefore buffers nearly every shift path, whatever the tree.

Sign-off of attempt B
~~~~~~~~~~~~~~~~~~~~~

``signoff run`` on a scratch copy of ``signoff/leda_sic.toml`` whose files
name attempt B's synthesized netlist, final database and stream (6 jobs,
beside the runs of attempts D and E):

``signoff run`` on a scratch copy of ``signoff/leda_sic.toml`` whose files
name attempt B's synthesized netlist, final database and stream (6 jobs,
beside the runs of attempts D and E, 02:29 to 03:31 UTC)::

    SIGNOFF FAIL leda_sic-tree11B (not signed off): 27 passed; failed: slack, record;
      not applicable: frozen, antenna, rebuilt, levels, faults
    FAIL  slack  fail hold/func/FF: -0.004949 ns (at least 0), scan_in[7] to
          u_turbo_encoder.writer.y0_low[121]$_DFF_P_/SI; 1 of 22964 endpoints miss

(``record`` compares the scratch level with the recorded figures of another
name and does not apply to it.) Every other group passed on the routed
block with the designed tree: equivalence, structure, crossings, LVS, DRC,
routing, electrical, clocks, port budgets, gate-level simulation, mutants,
power and IR. Its figures beside the release run's sign-off of release 1.0:

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - release 1.0 (release run)
     - ``tree11`` B
   * - Setup at SS, ``func``
     - +56.0 ps
     - +51.8 ps
   * - Hold at SS / TT / FF, ``func`` and ``shift``
     - +22.0 / +15.0 / +3.6 ps
     - +7.5 / +2.4 / -4.9 ps
   * - Clock latency / skew (sign-off's clocks check, SS)
     - 377.5 / 93.2 ps
     - 230.3 / 29.5 ps
   * - Port skew; worst register clock-pin slew
     - 35.1 ps; 41.7 ps
     - 17.0 ps; 33.8 ps
   * - Placed cells; cell area
     - 120,857; 15,277.7 um2
     - 116,894; 15,151.1 um2
   * - Power at TT (clock part)
     - 59.00 mW (3.32 mW)
     - 63.39 mW (7.91 mW)
   * - Static drop
     - 1.17%
     - 1.18%

The one miss is a port path. The scan input's budget counts from the
register nearest the mean clock arrival, which sign-off finds on the routed
block (``u_datapath.packer.storage[6].data[52]``, 147.7 ps at FF), while
the chain's first flop is clocked at 188.0 ps, so 40 ps of clock skew fall
on that one path. The flow's routed ECO read the same endpoint at +7.5 ps,
because it times with the stage's ``5_1_grt.sdc``, whose reference register
the global route's estimate had chosen. The clock power more than doubles:
every level above the gate clones toggles every cycle, where release 1.0's
buffers below each gate stopped with it (specification, Power of the tree,
estimated about 3.3 mW before the cells' own energy).

Attempt D: the tree stage's hold margin at global route
-------------------------------------------------------

Attempt D takes attempt B's tree-stage database as it is and changes only
what follows: the global-route stage repairs hold to the tree stage's 10 ps
instead of 20 ps, and the routed ECO ends with hold buffers where an
endpoint is still under the swaps' 3 ps margin at either corner
(``flow/eco_hold.tcl``, a stage of the designed-tree variants only). The
settings and their reasons are in ``flow/config_tree.mk``. Its own build
variant ``tree11d`` started from a copy of B's ``4_cts.odb``.

Global-route stage (6 threads, 00:59 to 01:28 UTC, beside B's detailed
route), from the stage's log:

.. list-table::
   :header-rows: 1

   * - Global-route stage
     - ``tree11`` B (20 ps)
     - ``tree11d`` D (10 ps)
   * - Hold endpoints under the margin before repair
     - 8,060
     - 287
   * - Hold buffers of the repair, then of the pass on the final parasitics
     - 7,577 and 36
     - 294 and 1
   * - Hold buffers of the tree and global-route stages together
     - 11,711
     - 4,393
   * - ``repair_timing`` wall time
     - 6,065 s
     - 278 s
   * - Stage wall time
     - 1 h 58 min 54 s (8 threads)
     - 28 min 29 s (6 threads)
   * - Cells at the end of the stage
     - 115,766
     - 108,448

The setup repair of both ended on the same path with the same figure.
Detailed routing (7 threads, beside B's) ended with 0 markers. The routed
ECO read::

    leda: routed slack before the ECO: slow setup 56.0 hold 0.5; fast setup 303.3 hold -5.3;
    leda: round 1: 7 paths under the margin, none with a cell left to swap

and the hold-buffer stage, with the project's SDC read on the routed
parasitics::

    leda: routed slack before the hold buffers: slow setup 56.0 hold -0.3; fast setup 307.3 hold -3.0;
    leda: 7 endpoints under the routed hold margin of 3 ps
    leda:   u_sequencer.cb_beat_data[40]$_DFF_P_/D -3.0
    leda:   u_datapath.lane[0].combine.part_low[0][88]$_DFF_P_/SI -0.6
    leda:   u_turbo_encoder.store.cb_nat.macro/addr_in[5] -0.0
    leda:   u_sequencer.cb_beat_data[63]$_DFF_P_/D 0.4
    leda:   u_datapath.lane[1].antenna0.y_joined[1]$_DFF_P_/D 2.0
    leda:   u_datapath.packer.storage[7].data[54]$_DFF_P_/SI 2.3
    leda:   u_datapath.packer.storage[7].data[66]$_DFF_P_/SI 2.5
    leda: routed hold ECO inserted 7 cells

Routing only the changed nets, with every other wire kept, did not serve:
the router's first pass over the block found 385 markers (376 of them M2
spacing, the kind that the kit-update ECO met between old clock wires and
the rails, runs/eco-kit-update.rst) and its second pass 377, after 20 and 13
minutes. That attempt was stopped, and the stage now routes every signal
net again on the guides, as the kit-update ECO does. D's ECO stage in that
form (7 threads, beside E's detailed route) inserted the same 7 hold
buffers, routed every net again in 1 h 9 min and ended with 0 markers::

    leda: routed hold ECO: 7 hold buffers for 7 endpoints, 14 nets changed, 0 markers

The stage thus costs a second detailed route, about as long as the first,
whenever any endpoint is under 3 ps; why the incremental route of the 14
changed nets met 376 M2 spacing markers has not been traced.

Sign-off groups on D's final database (``signoff run --only
slack,clocks,electrical,parasitics,corners,power,equiv,placement,routing``
on a scratch configuration naming D's files, 7 jobs, from 05:40 UTC):
``placement``, ``equiv``, ``electrical``, ``parasitics``, ``corners``,
``power`` and ``routing`` pass; ``slack`` fails on the same port path as
B::

    fail hold/func/FF: -0.005472 ns (at least 0), scan_in[7] to
      u_turbo_encoder.writer.y0_low[121]$_DFF_P_/SI; 1 of 22964 endpoints miss

The routed hold stage read that path above 3 ps, since it was not among the
7 it listed: with the slow and fast corners loaded together, the SDC's
reference register for the scan inputs is the one nearest the mean arrival
at both, while sign-off times each corner in a session of its own and takes
the register nearest the mean at FF. Every flop-to-flop and SRAM path of D
meets hold at SS, TT and FF in sign-off. Sign-off's ``clocks`` group passes (latency 230.4 ps, skew 29.6 ps, port
skew 16.6 ps, worst register clock-pin slew 37.6 ps). Hold at TT is
+0.7 ps, the thinnest margin of the three corners.

Before and after
~~~~~~~~~~~~~~~~

Release 1.0 is the release run's sign-off (runs/release-1.0.rst); B, D and
E are the sign-off runs of this record (E's below). Power is sign-off's, at TT on the bench's
sustained workload; its simulated span was 37,723 ns on release 1.0 and
38,453 ns on B, D and E, a difference that has not been traced. Stage times
are the stages' own logs.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.0
     - ``tree11`` B (20 ps at global route)
     - ``tree11d`` D (10 ps, routed hold stage)
     - ``tree11e`` E (D's settings, 1.1 SRAM offsets)
   * - Power at TT (clock part)
     - 59.00 mW (3.32 mW)
     - 63.39 mW (7.91 mW)
     - 63.15 mW (7.91 mW)
     - 63.10 mW (7.85 mW)
   * - Placed cells
     - 120,857
     - 116,894
     - 109,583
     - 109,539
   * - Cell area
     - 15,277.7 um2
     - 15,151.1 um2
     - 14,618.3 um2
     - 14,614.2 um2
   * - Hold buffers: tree stage, global-route stage, routed stage
     - 7,102; 7,977 + 50 + 4; 0 (swaps only)
     - 4,098; 7,577 + 36; 0
     - 4,098; 294 + 1; 7
     - 4,085; 276 + 1; 9
   * - Global-route stage wall time
     - 1 h 57 min 27 s (8 threads, alone)
     - 1 h 58 min 54 s (8 threads)
     - 28 min 29 s (6 threads)
     - 25 min 51 s (8 threads)
   * - Detailed routing, and the routed hold stage
     - 51 min 32 s; none
     - 1 h 14 min 16 s; none
     - 1 h 16 min 55 s; 1 h 9 min (all beside other routes)
     - 1 h 16 min 26 s; 1 h 0 min
   * - Setup at SS; worst hold at FF (sign-off)
     - +56.0; +3.6 ps
     - +51.8; -4.9 ps
     - +53.2; -5.5 ps (TT +0.7 ps)
     - +58.1; -5.3 ps (TT +0.8 ps)


Attempt E: SRAM offsets at the middle of their windows
-------------------------------------------------------

Attempt B's routed block misses ``grid_h0``'s designed offset by 2.5 ps with
nothing left to remove from its branch, and its tree-stage hold table
(specification, SRAM clock branch) shows that the offsets of release 1.0
leave each macro off the middle of its hold window. Attempt E keeps B's
tree and D's hold settings, and designs each macro's offset at the middle of
its window, no earlier than its branch reaches once routed; the tree stage
aims at that offset less the shift that routing gave the same macro in
attempt B (``flow/config_tree.mk``). It is built as variant ``tree11e`` from
the released placement, in its own build folder, with the hooks of this
commit.

.. list-table::
   :header-rows: 1

   * - Macro
     - Window middle (specification)
     - Earliest routed arrival of its branch in B
     - Designed 1.1 offset
     - Routing shift in B
     - Tree-stage aim
     - Built at the tree stage (M5 model)
   * - ``grid_y0``
     - -115
     - -137.5
     - -115
     - +15.7
     - -131
     - -131.0
   * - ``grid_h0``
     - -120
     - -137.5
     - -120
     - +13.5
     - -134
     - -136.6
   * - ``grid_y1``
     - -115
     - about -128
     - -115
     - +17.7
     - -133
     - -139.8
   * - ``grid_h1``
     - -105
     - about -128
     - -105
     - +17.0
     - -122
     - -127.0
   * - ``rm_buffer``
     - -140
     - about -128
     - -125
     - +13.4
     - -138
     - -140.9
   * - ``cb_int``
     - -120
     - about -103
     - -100
     - +3.3
     - -103
     - -110.9
   * - ``cb_nat``
     - -85
     - about -103
     - -85
     - +3.3
     - -88
     - -86.2

The earliest routed arrival of a branch group is its group buffer's routed
arrival plus its macros' own BUFx12f (``grid_h0`` has no pad: -137.5 ps;
the ``grid_y1`` group and the ``cb`` group are estimated from their group
buffers, 95.8 and 120.7 ps, less the median register at 251.1 ps, plus
about 27 ps of tap). The designed offsets of ``rm_buffer`` and ``cb_int``
are their window middles moved to that reach and rounded to 5 ps. The
register tree of E is B's: the tree stage printed the same balance
(``registers earliest 260.2, median 274.8, latest 285.1 ps``).

Through global routing (8 threads, from 02:49 UTC): the tree stage
inserted 4,085 hold buffers (B: 4,098) and the global-route stage 276 and 1
(25 min 51 s). Detailed routing (1 h 16 min 26 s, beside D's ECO stage)
ended with 0 markers, and the routed ECO read::

    leda: routed slack before the ECO: slow setup 59.5 hold -0.2; fast setup 303.3 hold -5.9;
    leda: round 1: 8 paths under the margin, none with a cell left to swap
    leda: routed slack before the hold buffers: slow setup 59.5 hold 0.5; fast setup 303.8 hold -6.4;
    leda: 10 endpoints under the routed hold margin of 3 ps
    leda: routed hold ECO inserted 9 cells

Clock report on the routed database before the hold buffers (``5_route.odb``
after the swaps, with the ECO stage's OpenRCX parasitics), with the 60 ps
clock-path limit and release 1.1's offset table, every mode and corner::

    mode   cor clock      regs   pins insertion   skew    slew  limit unclk result
    func   SS  clk       10476  12709     267.1   31.5    57.9   60.0     0 ok
    func   SS  cfg_clk      84    108      85.4    3.0    31.3   60.0     0 ok
    func   TT  clk       10476  12709     220.5   31.8    55.0   60.0     0 ok
    func   TT  cfg_clk      84    108      63.8    3.0    20.7   60.0     0 ok
    func   FF  clk       10476  12709     199.1   36.0    56.8   60.0     0 ok
    func   FF  cfg_clk      84    108      51.6    3.1    18.1   60.0     0 ok
    shift  SS  clk        1306  12709     266.4   30.1    57.9   60.0  9170 ok
    shift  TT  clk        1306  12709     213.1   23.3    55.0   60.0  9170 ok
    shift  FF  clk        1306  12709     187.0   23.8    56.8   60.0  9170 ok
    PASS clock_report (all six sessions)

Register insertion 267.1 ps and skew 31.5 ps at SS, and every SRAM within
20 ps of its 1.1 offset at SS:

.. list-table::
   :header-rows: 1

   * - Macro
     - Designed 1.1 offset
     - Routed offset at SS
     - Off by
   * - ``grid_y0``
     - -115
     - -117.7
     - 2.7
   * - ``grid_h0``
     - -120
     - -123.1
     - 3.1
   * - ``grid_y1``
     - -115
     - -114.1
     - 0.9
   * - ``grid_h1``
     - -105
     - -102.4
     - 2.6
   * - ``rm_buffer``
     - -125
     - -111.8
     - 13.2
   * - ``cb_int``
     - -100
     - -100.9
     - 0.9
   * - ``cb_nat``
     - -85
     - -76.5
     - 8.5

The correction by B's routing shift held to 3.1 ps on five macros. On
``rm_buffer`` and ``cb_nat`` routing moved the offset 29.1 and 9.7 ps later
than the tree stage had built it, against 13.4 and 3.3 ps in B, where both
were built about 50 and 100 ps later behind more pads; the cause has not
been traced. The worst clock-path slew rose from 55.3 ps (B) to 57.9 ps, at
the same clock pin (the original gate of ``u_grid_store.stream[0]``'s
port), 2.1 ps under the limit; the kit update has still to be checked
against it.

Sign-off of attempt E
---------------------

``signoff run`` on a scratch copy of ``signoff/leda_sic.toml`` naming E's
synthesized netlist, final database and stream (4 jobs, 07:52 to 09:15 UTC,
beside E's kit-update ECO)::

    SIGNOFF FAIL leda_sic-tree11E (not signed off): 27 passed; failed: slack, record;
      not applicable: frozen, antenna, rebuilt, levels, faults
    fail hold/func/FF: -0.005277 ns (at least 0), scan_in[7] to
      u_turbo_encoder.writer.y0_low[121]$_DFF_P_/SI; 1 of 22964 endpoints miss
    fail hold/shift/FF: the same path

As on B, every other group passes, DRC, LVS, equivalence, gate-level
simulation and mutants included. Its figures: setup +58.1 ps at SS; hold
+5.7 / +0.8 / -5.3 ps at SS / TT / FF in both modes; clock latency 230.7 ps
and skew 30.1 ps (sign-off's ``clocks`` group), port skew 17.5 ps, worst
register clock-pin slew 34.9 ps; 109,539 cells, 14,614.2 um2; 63.10 mW at TT
(clock part 7.85 mW); static drop 1.17% (VDD) and 0.93% (VSS).

Why the flow misses the port path
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The record of D above put the port miss on the SDC's reference register:
with both corners loaded, ``at_mean_arrival`` would choose another register
than sign-off, which times one corner a session. That was measured on E's
final database (the final report's parasitics, the project's SDC, both
corners loaded) and is not the cause: at each corner the register nearest
that corner's own mean arrives within 0.04 ps of the one the SDC chose.

The cause is the clock gates' stage at the fast corner. The flow and
sign-off agree at SS (mean register arrival 230.7 ps in both) but not at FF:
151.3 ps in the flow, 163.1 ps in sign-off. Along the capture clock of
``y0_low[121]`` every buffer stage agrees within about 2 ps, but its gate
``u_turbo_encoder.writer.gate_low01.icg_clone9`` takes 11.8 ps in the flow,
its Liberty table's value at that edge and load, and 28.7 ps in sign-off,
while the gate ahead of sign-off's reference register
(``u_datapath.packer.storage[11].gate.icg``) takes 11.0 ps there. The same
clone takes 36.7 ps at SS in both. So the port path ``scan_in[7]`` into
that flop read +4.8 ps in the flow and -5.3 ps in sign-off (B: +7.5 and
-4.9 ps). Port paths into other gated registers read better in sign-off
than in the flow (``dec_data[25]`` into ``u_sequencer.cb_beat_data[25]``:
+2.4 ps in the flow, over +10 ps at FF in sign-off). Why sign-off reads
some gates slower at FF has not been traced; its FF Liberty of the
sequential cells differs from the kit's only in the ``when`` conditions
of the gates' falling arcs.

The routed hold stage therefore holds a port margin of its own
(``flow/port_hold.tcl``, from commit c23efe4): an input port's hold path
into a register that a clock gate drives must reach the stage's 3 ps plus
15 ps (B's 12.4 ps gap rounded up) at the fast corner. The stage buffers
each such endpoint with BUFx2 LVT cells at the endpoint, as many as its
shortfall needs at the buffer's least FF delay (10.4 ps with the early
derate), since split nets lose their extracted parasitics in the session
and the slack after the edit cannot be read there. On E's final database
that listed 122 endpoints (77 grid-store port registers, 41
``u_sequencer`` beat registers, ``y0_low[121]`` and three other scan
inputs' first flops) and 137 buffers, none short of the setup margin.

Kit-update ECO of attempt E
---------------------------

``make eco ECO_FROM=tree11e CLOCK_TREE=designed ECO_THREADS=4`` on E's final
database (07:50 to 10:26 UTC, beside E's sign-off and the release run)::

    eco_kit_extract:  func   SS  37.0  9.0   (setup and hold, ps, under the updated rules)
    eco_kit_extract:  func   FF 282.0 -4.6
    eco_kit_edit:     113 banned instances replaced (replaced.txt)
    eco_kit_edit:     slack after hold repair: SS setup 37.0 hold 17.6; FF setup 282.0 hold 8.0;
    eco_kit_edit:     381 new or resized instances to legalize
    eco_kit_route:    detailed routing took 145.4 minutes in 1 attempts, 0 router markers
    [ERROR DPL-0050] No fillers found for RVTN.

The ECO lost 21.1 ps of setup at SS to the updated rules (58.1 ps at
sign-off on the frozen block, 37.0 ps in the ECO's own timing), as release
1.0 lost 28.3 ps. It stopped at filler placement after routing: E's routed
hold stage had repaired with ``HB4xp67_ASAP7_75t_R`` (all 9 of its hold
buffers; D's 7 as well), an RVT delay cell of the flow's don't-use list,
and the ECO fills only with LVT and SLVT fillers. The hold stage reads the
database without the flow's ``load_design`` and so without the flow's
don't-use cells. It now sets them before its repair (commit 29c3ffe), and
``make check-slvt`` now fails on any instance of a don't-use cell outside
the clock gates: it fails on E's final netlist and on the ECO's placed
database (the same 9 cells; the ECO's own edit added none) and passes on
release 1.0's. Sign-off had passed E with those cells. The designed tree's
figures under the updated kit therefore wait for the ECO of a block whose
hold stage uses only allowed cells.

The release run, to the frozen block's slack
--------------------------------------------

``make signoff`` in a fresh clone of commit c23efe4, with an empty
``build/`` (a link to an empty scratch folder), an empty ``HOME``, 10
threads for the flow (``NUM_CORES=10``) and ``SIGNOFF_JOBS=8``, from 08:16
UTC. Before its routed ECO stage began (10:47) the clone was moved forward
to commit 29c3ffe, and later to 015439a: the stages before that one have the
same inputs at all three commits (the content stamps of the Makefile), and
the routed hold stage ran with the don't-use cells set. The run was still in
its two sign-off branches when this record was written; what follows is
what it had made by then. Its flow stages (ORFS elapsed times)::

    synthesis 7:42, floorplan 0:46, global placement 14:23, repair 2:50,
    detailed placement 3:10, clock tree 25:52, global route 23:28,
    detailed route 1:07:46, fill 0:49, routed ECO and hold stages from
    10:47 to 12:01 UTC (the hold stage's detailed route 54:12),
    final report 14:01

The stream was written at 12:17, 4 h 1 min after the start. Through
detailed routing the run repeats attempt E step for step: 4,085 hold
buffers at the tree stage, 276 and 1 at global route, the same router
violation counts in every iteration and the same routed slack. The routed
hold stage, now with the don't-use cells set, read::

    leda: routed slack before the hold buffers: slow setup 59.5 hold 0.5; fast setup 303.8 hold -6.4;
    leda: 10 endpoints under the routed hold margin of 3 ps
    leda: 123 gated input-port endpoints under 18.0 ps at fast
    [INFO RSZ-0032] Inserted 10 hold buffers.
    leda: port hold: 137 buffers, 0 endpoints short of the port margin for setup
    leda: routed hold ECO: 147 hold buffers for 10 endpoints and 123 gated input-port
      endpoints (137 port hold buffers), 279 nets changed, 0 markers

The final netlist has 109,677 cells, 15.2% of them SLVT and none of the
don't-use list; the clone check passes (562 gates and clones, 9,170
registers). The clock report on the final database (the final report's
OpenRCX parasitics, 10 threads beside the sign-off branches), ``func``::

    mode   cor clock      regs   pins insertion   skew    slew  limit unclk result
    func   SS  clk       10476  12709     268.5   32.6    58.0   60.0     0 ok
    func   SS  cfg_clk      84    108      85.3    2.9    31.3   60.0     0 ok
    func   TT  clk       10476  12709     219.6   30.7    55.2   60.0     0 ok
    func   TT  cfg_clk      84    108      63.7    2.9    20.8   60.0     0 ok
    func   FF  clk       10476  12709     198.1   35.2    56.9   60.0     0 ok
    func   FF  cfg_clk      84    108      51.5    3.0    18.1   60.0     0 ok

with the SRAMs at SS off their 1.1 offsets by 4.4 (``grid_y0``), 4.8
(``grid_h0``), 0.5 (``grid_y1``), 12.8 (``rm_buffer``), 2.2 (``grid_h1``),
1.2 (``cb_int``) and 8.1 ps (``cb_nat``). In the frozen branch's
``signoff run signoff/leda_sic.toml --record`` the first 15 groups passed,
``slack`` among them (36 of 36 items):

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

The port path that failed on B, D and E now meets hold; the worst hold at
FF is a register-to-register path (``u_datapath.lane[1].antenna1.low_q[6]``
to ``x_q[6]``, +1.9 ps). runs/release-1.1-frozen.png is its final routing
picture (the final report's, scaled). The rest of the sign-off, the
project's checks, the views and the kit-update ECO branch had not ended.

What is open
------------

- The release run above did not finish: neither level has a complete
  sign-off from a clean-checkout ``make signoff``, ``make release`` has not
  run, and the README's table still gives release 1.0. Its build folder
  holds every flow stage of the frozen block, which a ``make signoff`` at a
  commit with the same stage inputs takes as made.
- Why sign-off reads some clock gates about 17 ps slower at FF than their
  Liberty table has not been traced; the routed hold stage's port margin
  covers it on the release run's block (hold +1.9 ps at FF).
- No stage holds a hold margin at TT, which the flow does not load; D and
  E read +0.7 and +0.8 ps there on the port path, the release run's block
  +12.0 ps.
- The routed hold stage costs a second full detailed route (1 h 0 min to
  1 h 9 min); the incremental route of only the changed nets met 376 M2
  spacing markers whose cause has not been traced.
- No designed-tree block has been through the kit-update ECO to the end
  (E's stopped at filler placement, above), so the tree's figures under the
  updated kit are not known.
- Power at TT rose by 4.1 to 4.4 mW, all of it the clock tree's (7.9 mW
  against 3.3 mW): every level above the gate clones toggles every cycle.
  The workload's simulated span differs (37,723 ns on release 1.0, 38,453
  ns on B, D and E) for a reason not traced.
- The top-down H-tree with short edges was weighed on paper (specification,
  Structures considered) and not built, since the placement-driven tree met
  the targets.
- B's pads, and so E's, include BUFx4 LVT (C15).
- The project's clone check (``make check-clones``) and the scan shift with
  every enable held low (``make check-scan-shift-gated``) pass on E's final
  netlist and fail on their broken inputs; ``make check-slvt`` fails on E's
  final netlist (its 9 RVT delay cells).
