Runs
====

Each row is a run that decided something. Figures are at the slow corner
(SS, 0.63 V, 100 C) with 30 ps of setup uncertainty and 5% OCV, from the
flow's own timing after the stage named, with ideal clocks before the tree.
Area is the standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit of the RTL
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - ``trial``, first synthesis (trial-placement.rst)
     - e6a4e4a
     - detailed placement
     - -918
     - -2,554
     - not timed
     - 0.21% of tiles at global placement
     - not run
     - 114,771 placed (99,123 synthesized)
     - 12,325 synthesized
   * - ``trial``, scan enable held by case analysis (trial-placement.rst)
     - e6a4e4a
     - detailed placement
     - -342
     - -65
     - not timed
     - 0.21% of tiles at global placement
     - not run
     - 114,771 placed
     - 12,325 synthesized

   * - ``base``, retimed datapath (trial-placement.rst)
     - ca6288d
     - detailed placement
     - -282
     - -35
     - not timed
     - not read
     - not run
     - 110,796 placed (100,010 synthesized)
     - 12,588 synthesized

   * - ``abcd``, delay-driven ABC mapping (delay-mapping.rst)
     - ca6288d
     - detailed placement
     - +42
     - 0
     - not timed
     - 0.19% of tiles at global placement
     - not run
     - 102,512 placed (104,138 synthesized)
     - 12,894 synthesized

   * - ``abcd``, clock tree with repair (clock-tree.rst)
     - ca6288d, flow of 6b7e4cc
     - clock tree
     - +29.6
     - 0
     - +9.9 after 19,199 hold buffers
     - not read
     - not run
     - 122,623 (legalizer's count)
     - not read

   * - ``abcd``, global routing with repair (first-full-pass.rst)
     - ca6288d, flow of 6b7e4cc
     - global routing
     - +20.2
     - 0
     - +10.0 after 775 more hold buffers
     - 0 (16.1% of the M2 to M7 capacity used)
     - not run
     - 123,398 (legalizer's count)
     - not read

   * - ``abcd``, detailed routing and fill (first-full-pass.rst)
     - ca6288d, flow of 99ef61e
     - detailed routing
     - not timed
     - not timed
     - not timed
     - 0 at global routing
     - 1 router marker (M4 spacing at the stacked cb_nat and cb_int)
     - not read
     - not read

   * - ``chain``, group-wise scan chains (clock-tree.rst)
     - ca6288d, flow of ae0cbd3
     - global routing, stopped
     - +40.4 at the clock tree
     - 0
     - +10.0 after 15,224 hold buffers
     - 0
     - not run
     - 118,883 (legalizer's count)
     - not read

   * - ``efgh``, stacked-macro gap, scan port buffers, straps on the bumps
       (clock-tree.rst)
     - ca6288d, flow of 620ecc3
     - detailed placement
     - +54
     - 0
     - not timed
     - not read
     - not run
     - 102,529 placed (104,138 synthesized); the same placed slack in the
       CI run of 620ecc3
     - not read

   * - ``efgh``, clock tree with net splitting and SRAM levels
       (clock-tree.rst)
     - ca6288d, flow of 0cf051c
     - clock tree
     - +21.1
     - 0
     - +9.8 after 7,097 hold buffers
     - not read
     - not run
     - 110,538 (legalizer's count)
     - not read

   * - ``efgh``, global routing with repair
     - ca6288d, flow of 0cf051c
     - global routing
     - +21.8
     - 0
     - +10.0 after 557 more hold buffers
     - 0 (14.6% of the M2 to M7 capacity used)
     - not run
     - 111,111 (legalizer's count)
     - not read

   * - ``efgh``, detailed routing, fill and the ECO (eco.rst)
     - ca6288d, flow of 0cf051c (ECO rebuilt with a575a95)
     - GDS
     - +37.3 (OpenRCX)
     - 0
     - +16.0 at SS, -2.3 at FF (OpenRCX); no SLVT cell to swap
     - 0 at global routing
     - 0 router markers (49 minutes at 8 threads)
     - not read
     - not read

   * - ``efgh``, full sign-off (signoff-full.rst)
     - ca6288d, flow of a575a95
     - sign-off
     - +37.3 (func, SS)
     - 0
     - -2.5 at FF on 6 endpoints; +12.5 at SS
     - 0 at global routing
     - 0 on 108 of 540 windows; 0 router violations; LVS passes
     - 112,931 placed
     - 14,717

   * - ``walk``, one shared clock-tree walker (clock-tree.rst)
     - ca6288d, flow of bcafdc3 (before its trunk fix)
     - clock tree, on the ``efgh`` placement
     - +21.1
     - 0
     - +9.8 after 7,097 hold buffers
     - not read
     - not run
     - as ``efgh``
     - not read

   * - ``delta``, global route against routed parasitics (closure.rst)
     - ca6288d, ``efgh`` databases
     - analysis
     - +21.8 estimated, +37.3 routed (SS)
     - 0
     - FF: routed wires took up to 17.3 ps from endpoints under 20 ps
     - as ``efgh``
     - not run
     - as ``efgh``
     - as ``efgh``

   * - ``tree1``, ``tree2``, hand-built clock trees (clock-tree.rst)
     - ca6288d, local branch trial/clock-tree2
     - clock tree, on the ``efgh`` placement
     - +19.7, +20.6
     - 0
     - +9.3, +9.8 after 8,191 and 7,183 hold buffers
     - not read
     - not run
     - as ``efgh``
     - not read

   * - ``units``, synthesis keeping every module (plan.rst, Size)
     - ca6288d, settings of 9970e7e
     - synthesis
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 126,522 synthesized over the units (104,138 flat)
     - not read

   * - ``eco`` on ``efgh``, kit-update ECO trial (eco-kit-update.rst)
     - ca6288d, flow of 7655cfa
     - routed ECO database (stopped before the stream)
     - +15.1 (SS, updated kit, own OpenRCX timing)
     - 0
     - +7.5 at FF after 128 hold buffers
     - not read
     - 0 router markers; 0 banned instances
     - 113 replaced, 241 added
     - not read

   * - ``ijkl``, fanout and slew limits, global-route margins (closure.rst)
     - ca6288d, flow of 9970e7e
     - global routing
     - +35.8 (estimate)
     - 0
     - +10.7 at FF after 7,977 more hold buffers
     - 0, 14.75% used
     - not run
     - 120,803 routed
     - 15,274

   * - ``ijkl``, detailed routing, fill, ECO with SRAM tap swaps, full sign-off
     - ca6288d, flow of 9970e7e, ECO of bd31924
     - sign-off
     - +57.9 (func, SS)
     - 0
     - -0.9 at FF on 1 endpoint; +8.2 at SS
     - 0 at global routing
     - 0 violations; 0 router violations; LVS passes
     - 120,803 placed
     - 15,274

   * - ``grtpost``, hold repaired again on the global route's final parasitics (closure.rst)
     - ca6288d, ``ijkl`` global route, hook of d1d7de3
     - global routing (not routed)
     - not read
     - not read
     - 51 endpoints under 20 ps (worst +10.7 at FF) to none, with 51 buffers
     - not read
     - not run
     - as ``ijkl``
     - not read

   * - ``tree3``, third hand-built clock tree (clock-tree.rst)
     - ca6288d, ``efgh`` placement, trial branch c88f3f3
     - clock tree
     - +21.2 (flow)
     - 0
     - +9.9 after 2,863 hold buffers; register insertion 334.7 ps, skew 37.3 ps (M5 model)
     - not run
     - not run
     - not read
     - not read

   * - ``base``, ``make signoff`` from a clean checkout (closure.rst)
     - checkout of 877b264, fast-forwarded to 81de38a before the tree stage (RTL of c4d3845)
     - sign-off
     - +56.0 (func, SS)
     - 0
     - +3.6 at FF, +22.0 at SS, both modes; 7,102 + 7,977 + 54 hold buffers
     - 0 at global routing
     - 0 violations; 0 router violations; LVS passes; SIGNOFF PASS once the stale hold row was out (judged at 7734c1c)
     - 120,857 placed
     - 15,278

   * - ``eco`` on ``ijkl``, kit-update ECO (eco-kit-update.rst)
     - ca6288d, ``ijkl`` block, ECO stage of 6e088a3, sign-off at f0c5a6b
     - sign-off under the updated kit: SIGNOFF PASS
     - +40.0 (SS, updated kit, own OpenRCX timing)
     - 0
     - +6.6 at FF after 32 hold buffers
     - not read
     - 0 router markers; 0 banned instances
     - 113 replaced, 145 added
     - not read

   * - ``base`` (release run), ``make signoff`` of both levels from a clean checkout (release-1.0.rst)
     - 95b5e44 (RTL of c4d3845)
     - sign-off of both levels: ``leda_sic`` SIGNOFF PASS, ``leda_sic_eco-base`` SIGNOFF PASS
     - +56.0 (func, SS); ECO +27.7 under the updated kit
     - 0
     - +3.6 at FF, +22.0 at SS, both modes; ECO +7.2 at FF after 21 hold buffers
     - 0 at global routing
     - 0 violations; 0 router violations; LVS passes; ECO 0 banned instances, 0 router markers
     - 120,857 placed; ECO 120,991 (113 replaced, 134 added, none moved)
     - 15,278; ECO 15,279

   * - ``basepre``, the kit-update ECO on the ``base`` build beside the release run (release-1.0.rst)
     - ``base`` block, ECO of 51e34eb at 6 threads
     - sign-off under the updated kit: every group but ``record`` (no row for that name) passed
     - +27.7 (SS, updated kit)
     - 0
     - +7.2 at FF
     - not read
     - 0 router markers; 0 banned instances
     - as the release run
     - not read

   * - ``tree11`` A, designed clock tree of release 1.1 (clock-tree-1.1.rst)
     - released ``base`` placement, first version of the tree hooks (planning run p3)
     - clock tree
     - +20.5 (flow)
     - 0
     - +9.6 after 4,234 hold buffers; register insertion 291.5 ps, skew 23.3 ps (M5 model)
     - not run
     - not run
     - 108,237 (legalizer's count)
     - not read

   * - ``tree11`` B, designed clock tree, spine and root reshaped (clock-tree-1.1.rst)
     - released ``base`` placement, the tree hooks of planning run p10 (commit 8e7fd2b)
     - clock tree
     - +20.7 (flow)
     - 0
     - +9.9 after 4,098 hold buffers; register insertion 285.1 ps, skew 24.9 ps (M5 model)
     - not run
     - not run
     - 108,101 (legalizer's count)
     - not read

   * - ``tree11`` B, global routing with repair (clock-tree-1.1.rst)
     - released ``base`` placement, the tree hooks of 8e7fd2b
     - global routing
     - +35.5 (repair's own figure, 35 ps margin)
     - 0
     - +20.0 after 7,577 and 36 more hold buffers (release run: 7,977, 50 and 4), 1 h 59 min
     - 0
     - not run
     - 115,766 (release run: 119,037)
     - not read

   * - ``base`` (release run), ``make release`` of both levels (release-1.0.rst)
     - 95b5e44 build, judged at f463e8a
     - release bars
     - +56.0 (``leda_sic``), +27.7 (``leda_sic_eco``), sign-off
     - 0
     - +3.6 and +7.2 at FF, sign-off
     - 0
     - 0 violations
     - 120,857 and 120,991
     - 15,278 and 15,279

   * - ``base`` (release 1.1.1), ``make release`` of both levels (release-1.1.1.rst)
     - 0ba31c6 build, judged at b7483f7
     - release bars
     - +58.5 (``leda_sic``), +9.8 (``leda_sic_eco``), sign-off
     - 0
     - +3.1 and +6.0 at FF, sign-off
     - 0
     - 0 violations
     - 109,640 and 109,843
     - 14,601 and 14,607

   * - ``base`` (release 1.1.1), one command from an empty folder to ``make release`` (release-1.1.1.rst)
     - ce939a3
     - release bars
     - +58.5 (``leda_sic``), +9.8 (``leda_sic_eco``), sign-off
     - 0
     - +3.1 and +6.0 at FF, sign-off
     - 0
     - 0 violations
     - 109,640 and 109,843
     - 14,601 and 14,607

   * - ``base views`` and ``ECO of base views``, models with the block's margins (integration.rst)
     - 95b5e44 build, views files of fc51a94
     - hand-off views
     - not a flow stage
     - not a flow stage
     - FF hold room at ``chan_data[89]`` 55.5 ps before, 6.2 ps after (sign-off 6.2 ps); views check passes, fails on the release's models
     - not read
     - not run
     - as the release run
     - as the release run

   * - ``tree11c`` C, designed clock tree built to the 43 ps aim (clock-tree-1.1.rst)
     - released ``base`` placement, the tree hooks of 1cdc79c to 062cae3 (the later hooks are B's)
     - clock tree
     - +21.5 (flow)
     - 0
     - +9.9 after 3,931 hold buffers; register insertion 292.2 ps, skew 19.1 ps (M5 model); one root edge 60.1 ps, over the 60 ps limit
     - not run
     - not run
     - 107,936 (legalizer's count)
     - not read

   * - ``tree11`` B, detailed routing, routed ECO and sign-off (clock-tree-1.1.rst)
     - released ``base`` placement, the tree hooks of 8e7fd2b
     - sign-off (scratch configuration)
     - +51.8, sign-off
     - 0
     - -4.9 at FF on ``scan_in[7]``, the only miss of sign-off; routed clock 266.6 ps insertion, 30.9 ps skew, worst clock-path slew 55.3 ps; ``grid_h0`` 22.5 ps off its designed offset
     - 0
     - 0 violations
     - 116,894
     - 15,151

   * - ``tree11d`` D, global-route hold margin 10 ps (clock-tree-1.1.rst)
     - B's tree-stage database, the hooks of 8e7fd2b with D's margins
     - sign-off's timing, power, equivalence, placement and routing groups (scratch configuration)
     - +53.2, sign-off
     - 0
     - -5.5 at FF on ``scan_in[7]``, the only miss; TT +0.7; 4,393 hold buffers through global routing (B: 11,711) and 7 in the routed hold stage; global-route stage 28 min
     - 0
     - 0 router markers
     - 109,583
     - 14,618

   * - ``tree11e`` E, SRAM offsets at the middle of their windows (clock-tree-1.1.rst)
     - released ``base`` placement, the hooks and settings of e2bddf2
     - final report; clock report at SS on it: 268.1 ps, 32.1 ps, SRAMs within 12.9 ps, PASS
     - +59.5 (routed ECO, SS)
     - 0
     - 4,085 and 277 hold buffers through global routing, 9 in the routed hold stage; routed clock 267.1 ps insertion, 31.5 ps skew, every SRAM within 13.2 ps of its 1.1 offset, worst clock-path slew 57.9 ps
     - 0
     - 0 router markers at detailed routing
     - 109,539
     - 14,614

   * - ``tree11e`` E, sign-off on a scratch configuration (clock-tree-1.1.rst)
     - E's final database (hooks and settings of e2bddf2)
     - 27 groups pass; fails slack (and record, scratch name)
     - +58.1, sign-off
     - 0
     - -5.3 at FF on ``scan_in[7]``, the only miss (sign-off reads some clock gates about 17 ps slower at FF than the flow); TT +0.8; its 9 routed-stage hold buffers were RVT delay cells of the don't-use list
     - 0
     - DRC, LVS pass
     - 109,539
     - 14,614

   * - ``tree11e`` E, kit-update ECO (clock-tree-1.1.rst)
     - E's final database, ECO flow of 062cae3
     - stopped at filler placement (DPL-0050, no RVT filler for the 9 RVT delay cells); fixed in 29c3ffe
     - +37.0 (SS, updated rules, before the ECO's repair)
     - 0
     - FF +8.0 after the ECO's hold repair
     - not read
     - 0 router markers (145 min at 4 threads)
     - 381 new or resized
     - not read

   * - ``base`` (release 1.1 run), frozen block: flow stages from a clean checkout (clock-tree-1.1.rst), ``make signoff`` (release-1.1.rst)
     - stages at c23efe4, 29c3ffe and 015439a (same stage inputs); signed off at bb780fb
     - SIGNOFF PASS (28 passed); every own check passes, the clock report at 268.5 ps insertion and 32.6 ps skew at SS, SRAMs within 12.8 ps
     - +57.4, sign-off
     - 0
     - +27.7 / +12.0 / +1.9 at SS / TT / FF, both modes; 4,085 + 277 + 147 hold buffers (137 of them the port margin)
     - 0
     - 0 router markers; DRC 0, LVS pass
     - 109,677
     - 14,624

   * - ``base`` (release 1.1 run), kit-update ECO under the updated kit (release-1.1.rst)
     - bb780fb
     - SIGNOFF PASS (29 passed); every own check passes, the clock report at 272.6 ps and 31.1 ps at SS, SRAMs within 10.5 ps
     - +39.0, sign-off
     - 0
     - +28.0 / +16.0 / +7.3 at SS / TT / FF, both modes; 108 hold buffers added by the ECO
     - 0
     - 0 router markers (64.5 min at 8 threads); DRC 0, LVS pass
     - 109,898
     - 14,632

   * - ``tree12``, release 1.2 attempt B, gates at level 2 (clock-tree-1.2.rst)
     - tree at eb72bd9, routed ECO and hold stages at 394d08f
     - routed; sign-off's power group: 3.70 mW of clock power, 58.97 mW in all at TT; clock report 293.2 ps and 27.3 ps at SS, slew 61.8 ps at SS and 62.6 ps at FF (limit 60)
     - +52.9, flow, routed
     - 0
     - -4.6 at FF before the hold stage, one hold buffer; 5,466 + 260 + 1 hold buffers
     - 0
     - 0 router markers
     - 111,007
     - 14,506

   * - ``tree12s``, release 1.2 attempt B-scan, scan chains by gate (clock-tree-1.2.rst)
     - 8b3e861 with the scan order of 2671120, routed ECO and hold stages at 394d08f
     - routed; sign-off's power group: 3.78 mW of clock power, 58.98 mW in all at TT; clock report 293.0 ps and 30.8 ps at SS, SRAMs within 8.1 ps, slew 74.9 ps at SS (limit 60)
     - +46.4, flow, routed
     - 0
     - -9.6 at FF before the hold stage, five hold buffers; 2,060 + 94 + 5 hold buffers
     - 0
     - 0 router markers
     - 107,440
     - 14,245

   * - ``tree12s``, release 1.2 sign-off rehearsal on B-scan's routed block (clock-tree-1.2.rst)
     - 415814f, B-scan's flow stages
     - ``make signoff``: SIGNOFF PASS on ``leda_sic`` and ``leda_sic_eco``; own checks all pass but the clock report (slew 74.9 ps frozen, 79.4 ps on the ECO at FF)
     - +43.0, sign-off, SS (ECO +27.0)
     - 0
     - +3.6 / +6.4 / +4.9 at SS / TT / FF, sign-off (ECO +7.2 / +10.2 / +7.5)
     - 0
     - 0 sign-off DRC
     - 107,440 (ECO 107,569)
     - 14,245

   * - ``tree12s``, release 1.2 attempt B-split, two level 3 splits (clock-tree-1.2.rst)
     - d021e3e, B-scan's placement
     - routed; sign-off's power group: 3.82 mW of clock power, 59.00 mW in all at TT; clock report 287.4 ps and 23.8 ps at SS, SRAMs within 6.0 ps, slew 55.8 ps at SS and 56.4 ps at FF
     - +45.5, flow, routed before the hold stage
     - 0
     - -0.3 at FF before the hold stage, three hold buffers; 1,854 + 56 + 3 hold buffers
     - 0
     - 0 router markers
     - 107,187
     - 14,228

   * - ``tree12s``, release 1.2 attempt B-bank, two spine repeaters and 15 splits (clock-tree-1.2.rst)
     - b0888e1, B-scan's placement
     - routed; clock report on the final block 286.8 ps and 28.7 ps at SS, SRAMs within 8.4 ps, slew 51.3 ps at SS and 50.7 ps at FF; ``make clock-power`` 4.02 mW at TT; sign-off's power group and the ECO not run by this record
     - +40.6, flow, routed before the hold stage
     - not read
     - -1.1 at FF before the hold stage, seven hold buffers; 1,825 + 42 + 7 hold buffers
     - 0
     - 0 router markers
     - not read
     - not read

   * - ``readout-rate``, cancel-phase rate at every legal K, LANES = 2 and 3 (readout-rate.rst)
     - cd7c778
     - RTL simulation (Verilator); full rate at LANES = 2 for K of 128 and above, at LANES = 3 for K of 192 to 248, 376 to 504 and 576 and above; slowest 0.689 REs per cycle at K = 40
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not run

   * - ``base``, release 1.1.1 attempt at cd7c778, global-route setup margin 35 ps (release-1.1.1.rst)
     - cd7c778
     - routed hold stage; stopped
     - +8.2 routed at SS (flow), the path into ``u_sequencer.dec_ready``; +43.8 on the global route's estimate
     - 0
     - FF -0.3 before the routed hold stage; 3,816 + 257 hold buffers
     - 0
     - 0 router markers
     - not read
     - not read

   * - ``base``, release 1.1.1 attempt at 0fdbbeb, setup margin 80 ps at global route (release-1.1.1.rst)
     - cd7c778
     - ``make signoff``, frozen level; stopped
     - +71.3 routed at SS (flow)
     - 0
     - 3,816 + 256 + 2 hold buffers
     - 0
     - sign-off DRC fails: 2 markers of V1.S.2 (router VIA12 20.6 nm from a clock gate's pin cut)
     - not read
     - not read

   * - ``base``, release 1.1.1 attempt at aae5fca, V1 keep-outs at the clock gates' pin cuts (release-1.1.1.rst)
     - cd7c778
     - ``make signoff``; frozen level SIGNOFF PASS (28 passed), the clock report fails on slew (97.3 ps at FF on 10 gate CLK pins); stopped in the ECO's sign-off
     - +57.1, sign-off
     - 0
     - +4.4 / +7.3 / +2.8 at SS / TT / FF, both modes; 3,816 + 256 + 2 hold buffers
     - 0
     - 0 router markers; DRC 0, LVS pass
     - 109,629
     - 14,600

   * - ``base``, release 1.1.1 run at 9ec0baa, level 1 tree drivers moved in the routed hold stage (release-1.1.1.rst)
     - cd7c778
     - ``make signoff``; the clock report passes (262.4 ps insertion, 27.3 ps skew, 59.0 ps slew at SS); frozen sign-off's slack group fails
     - +71.3 routed at SS (flow, before the moves)
     - 0
     - FF -1.3 by sign-off (one shift path of the turbo encoder's writer); 3,816 + 256 + 2 hold buffers
     - 0
     - 0 router markers
     - not read
     - not read

   * - ``base``, release 1.1.1 run at 51d3c9c, level 1 tree drivers moved before detailed routing (release-1.1.1.rst)
     - cd7c778
     - ``make signoff``; both levels SIGNOFF PASS (28 and 29 passed), every own check of the frozen branch passes; the ECO level's clock report fails (63.3 ps at ``clk_tree_l3_5_1/A`` at SS)
     - +56.3 frozen, +17.1 ECO, sign-off
     - 0
     - frozen +5.3 / +9.3 / +1.8 at SS / TT / FF; 15 hold buffers in the routed hold stage
     - 0
     - 0 router markers; DRC 0, LVS pass on both levels
     - 109,642 frozen, 109,868 ECO
     - 14,601 frozen, 14,609 ECO

   * - ``base``, release 1.1.1 run at 0ba31c6, a slow level 3 tree buffer also moved before detailed routing (release-1.1.1.rst)
     - cd7c778
     - ``make signoff`` passes: both levels SIGNOFF PASS (28 and 29 passed), every own check passes (clock report 49.8 / 52.2 ps slew at SS)
     - +58.5 frozen, +9.8 ECO, sign-off
     - 0
     - frozen +3.0 / +6.5 / +3.1, ECO +10.1 / +12.1 / +6.0 at SS / TT / FF; 13 hold buffers in the routed hold stage
     - 0
     - 0 router markers; DRC 0, LVS pass on both levels
     - 109,640 frozen, 109,843 ECO
     - 14,601 frozen, 14,607 ECO

   * - ``base``, kit ECO at dca63c4 on the 51d3c9c block, a slow clock buffer moved in the ECO (release-1.1.1.rst)
     - cd7c778
     - ECO sign-off fails its frozen group (clock tree and placement changed); stopped
     - +4.6 ECO (its own timing)
     - 0
     - FF +6.9 (its own timing)
     - 0
     - 0 router markers
     - not read
     - not read

Setup and hold after the tree are the flow's own figures with placement or
global-routing parasitics, propagated clocks and both corners loaded; they
are not sign-off's.

The picture clock-tree-1.2-B.png is the clock nets of release 1.2's
attempt B, routed (the final report's clock image, scaled), and
clock-tree-1.2-Bscan.png the routed block of attempt B-scan (the final
report's routing image, scaled), and clock-tree-1.2-Bsplit.png the clock
nets of attempt B-split, routed, the latest layout (the final report's
clock image, scaled). The picture
release-1.1-frozen.png is the routed frozen block of the release
1.1 run (the final report's routing image, scaled); clock-tree-1.1-B.png
and clock-tree-1.1-E.png are attempts B and E. The picture eco.png at the top of the README is the routed ECO block of the
release 1.1 run, the latest layout (drawn by ``flow/picture.tcl``, as ``make eco-picture`` does). The picture placed.png is the ``abcd`` placement, drawn by
``scripts/layout_picture.py``, and routed.png the routed ``base`` block of the clean-checkout run, from
the flow's final report image of the routing (``make runs/routed.png``: macros, cells and signal wires, without the power grid). The early sign-off run on the ``trial`` global placement, and again on the ``base`` one in the CI run of commit ba378d5 (``signoff run
--early``), passed lock, placement taps, sdc, constrained and exceptions in
both modes.
