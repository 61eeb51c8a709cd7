Design review
=============

The plan was reviewed before design work by reading it against the
requirements and the locked limits. Each finding below was shown with a
concrete failing case. The table gives the fix and the test or run that covers
it, and says where that test has not run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - In back-to-back allocations the next ``dec_last`` was accepted about 194
       cycles into the cancel phase, but its encode could start only when the
       readout freed ``rm_buffer`` about 830 cycles later, so its first LLR came
       about 7,000 cycles after its last far bit.
     - serious
     - The ``dec_last`` beat is held until the readout's final ``rm_buffer``
       read has been issued. The latency figure covers every allocation.
     - Bench run ``workload`` prints ``alloc_cycles`` and ``far_to_llr_cycles``
       together; every run prints its largest ``far_to_llr_cycles``. Passes:
       7,180 and 6,176 (commit ca6288d).
   * - R2
     - With K = 56, f1 = 19, f2 = 42 the step 2 f2 = 84 exceeds K, the
       add-and-select recursion never returns below K, and Π(4) = 76.
     - serious
     - 2 f2 and f1 + f2 are reduced modulo K when the descriptor is accepted.
     - ``model/check_model.py`` (every legal K, and a failing run without the
       reduction); bench run ``sweep`` at K = 40, 56, 112, 144, 160 and random K;
       ``workload`` at K = 6,144. All pass.
   * - R3
     - One lane needs 6,147 + 2,048 = 8,195 cycles against 7,300, and with
       about 12,000 repair buffers the nearest-to-50,000 rule could pick it.
     - serious
     - LANES is 2 or 3.
     - ``workload`` passes at LANES = 2. The first placed run has 114,771 cells
       (runs/trial-placement.rst), so the nearest legal LANES is 2. At
       LANES = 3, ``make bench-lanes3`` runs the bench's 12 runs, ``workload``
       among them, on a copy of the RTL in CI; all pass (CI run of 714fe31).
   * - R4
     - The core applied a register write before ``reg_ack`` rose, and a set
       spread over several registers could be taken half old and half new.
     - serious
     - Staging registers and one commit write per carrier; the descriptor takes
       the active set whole; ``STATUS`` shows the generation taken.
     - Bench run ``commit``: a descriptor accepted in every cycle from the
       commit's request to its acknowledge, failing on any mixed set. Passes.
   * - R5
     - A synchronous reset with the lanes stopped by their clock gates, or a
       grid word half assembled, gave those registers no edge, and stale state
       corrupted the next allocation.
     - serious
     - The synchronized reset forces every clock-gate enable, and each minimum
       reset length covers its synchronizer and one gated edge.
     - Bench run ``reset_core`` (minimum length, pipeline full and stalled, half
       word) passes, and sign-off's gate-level simulation passes it on the
       synthesized and final netlists of the clean-checkout ``base`` block,
       from three random starts and from all ones (runs/closure.rst).
   * - R6
     - Sign-off extracts with the installed rules unless a corner names its own,
       so the 12% capacitance rise would never be timed in the ECO.
     - serious
     - ``leda_sic_eco`` names the updated Liberty, extraction rules and cell LEF.
     - ``signoff run signoff/leda_sic_eco.toml`` times SS, TT and FF with
       the updated Liberty and rules and routes against the updated cell
       LEF; it reads SIGNOFF PASS on the ECO of the release run ``base`` at
       95b5e44 (runs/release-1.0.rst), as it did on the ECO of ``ijkl``
       (runs/eco-kit-update.rst).
   * - R7
     - A 25 ps margin on the pin-field buses left the lanes and demapper,
       repaired to near 0 ps, to lose 30 ps to the capacitance rise and 10 to
       15 ps for each replaced banned cell.
     - serious
     - The frozen design keeps 40 ps of setup slack at SS and at most 30% SLVT.
     - Kit-update trial on the routed ``efgh`` block (runs/kit-trial.rst):
       the path classes lose 6 to 29 ps under the updated kit, and no
       endpoint fails before repair (worst +14.5 ps). The global route now
       repairs setup to 35 ps, and the full sign-off of the ``base`` block
       built from a clean checkout reads +56.0 ps at SS (runs/closure.rst);
       SLVT is 13.0% of its final cells (``make check-all``). The ECO on
       ``ijkl`` keeps +40.0 ps at SS under the updated kit in sign-off
       (runs/eco-kit-update.rst), and the ECO of the release run at 95b5e44
       keeps +27.7 ps (runs/release-1.0.rst). Met.
   * - R8
     - With the first macro order the clock entry lay near x = 184 um of 240,
       lengthening the trunk to the south-west sinks by about 64 um.
     - minor
     - The north gap for pins and clock entry lies between ``grid_h0`` and
       ``grid_y1``, near the middle.
     - The project's clock-tree report at SS on the routed ``ijkl`` block
       (OpenRCX, runs/closure.rst), which counts register clock pins only and
       holds each SRAM to its designed offset: 457.3 ps of insertion and
       100.0 ps of skew, against 300 ps and 40 ps (457.1 and 99.0 ps on the
       clean-checkout ``base`` block). Not met; the depth of the tree and
       the spread inside the gated groups set them, and the best of three
       hand-built trees (``tree3``) reached 334.7 ps and 37.3 ps at the tree
       stage only (runs/clock-tree.rst). The release run at 95b5e44 reads
       457.1 and 99.0 ps on the frozen block and 470.5 and 103.3 ps on its
       ECO (runs/release-1.0.rst). Sign-off's clocks check passes
       (clock-pin slew 41.7 ps, port skew 35.1 ps on ``base``).
   * - R9
     - A 1.4:1 core with a 5 um margin gave a 1.378:1 die, outside the locked
       1.386 to 1.414.
     - minor
     - The die is sized at 1.4:1 and the core derived from it.
     - ``scripts/check_floorplan.py`` on the placed database (1.400), and
       the ``die_aspect`` goal in the full sign-offs of ``ijkl`` and of the
       release run at 95b5e44 (1.400). Both pass.
   * - R10
     - If the composite constellation carries the legacy labelling, the near
       sign-bit LLR must flip where the far bit is 0, not 1.
     - serious
     - The specification derives the rule from the legacy tables.
     - ``model/check_model.py`` checks every composite point; the bench
       compares LLR signs bit-exactly. Both pass.
   * - R11
     - ``cells = 100000`` allows a synthesized netlist of 150,000 cells.
     - minor
     - Not changed. The limit is a ceiling; LANES is at its smallest legal
       value, and the specification gives the measured size of each unit and
       the corrected planned size of about 105,000 synthesized cells.
     - Sign-off's ``size`` check passes in the full sign-off of the ``ijkl``
       block (1.0005e+05 cells by its own count, buffers and ties aside); the
       release run at 95b5e44 reads 104,131 synthesized cells and 120,857 in
       the final layout (README), against both the estimate of about 50,000
       and the planned 105,000.
   * - S1
     - A core reset in mid-traffic dropped every ready while the sources held
       their current beats, so after the reset the grid, channel and ``dec``
       streams stayed one allocation apart and every LLR was wrong.
     - serious
     - ``CONTROL.run``, cleared by a core reset, holds every ready low until
       software restarts all three streams at one allocation.
     - Bench run ``reset_core``: the sources drop their packets and the next
       allocation is bit-exact. Passes.
   * - S2
     - With a failed far decode the decoder may send no packet, and the engine
       then cancels the next carrier's far signal from this carrier's grid.
     - serious
     - The nth packets of the three streams form one allocation, and a
       descriptor's skip flag discards that allocation's grid and channel
       packets.
     - Bench run ``malformed`` (case ``skip``) followed by a bit-exact
       allocation; bench run ``discards``: two discarded allocations in a row
       with the channel slower than the grid, then bit-exact allocations, and
       ``DISCARD_COUNT`` moving at the end of the last packet. Both pass.
   * - S3
     - A short core reset during a register read could let the register port
       sample the read data while the core repeated the read after reset.
     - serious
     - ``rst_n`` lasts at least 40 ns, the read-data register is not loaded in
       reset, and a request pending across the reset is acknowledged without a
       write.
     - Bench run ``reset_both`` (``rst_n`` in each cycle of a register
       transfer). Passes.
   * - S4
     - Accepting ``dec_last`` while the readout was "about to" release
       ``rm_buffer`` let a stall of ``llr_ready`` or a late channel beat delay the
       next encode by 500 cycles, past the 6,200-cycle bound.
     - serious
     - ``dec_last`` is accepted only after the final ``rm_buffer`` read has been
       issued.
     - Bench runs ``backpressure`` and ``lategrid`` print ``far_to_llr_cycles``;
       the largest over all runs is 6,176.

Release 1.1 clock plan
----------------------

The release 1.1 clock tree (doc/plan.rst, Clocks and test, Release 1.1 tree)
changes the architecture, so its plan was reviewed in the same way, against
the requirements and an earlier draft of that section. Severity here is
serious (a target or sign-off fails), moderate (a margin or check is
missing) or minor. Attempts B and C are the tree-stage runs ``tree11`` B and
``tree11c`` of runs/clock-tree-1.1.rst, on the released placement, at SS on
the M5 wire model unless named.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - C1
     - Root edges of up to 120 um gave far edges of about 73 to 83 ps into one
       or two tree inputs on the tree's own wire model, over the 45 ps build
       aim and the 60 ps clock-path limit before any routing, and the stage
       table counted 14 ps of root wire where the model gives at least 29 ps.
     - serious
     - Level 3 drivers stand where their longest edge is shortest; root drivers
       of at most 20 fF; spine and SRAM legs cut so that no edge is over 75 um;
       the plan gives the far edges measured per edge length and load; the tree
       stage prints the worst far edge below each kind of cell and the count of
       nets over 43 ps.
     - Attempt B: longest root edge 93 um, worst 59.3 ps at a level 3 input, 69
       pins over 45 ps. Attempt C: spine and SRAM legs at most 40.6 ps and
       level 1 at most 36.2 ps, but level 2 up to 53.8 ps and the root edge
       still 60.1 ps at a level 3 input, 0.1 ps over the 60 ps limit; 44 pins
       over 45 ps. Not met at the root's edges (plan, Insertion and skew). One
       root driver per level 3 input (planning run p14) gives 52.2 ps there but
       298.2 ps of insertion. Routed (attempt B, OpenRCX): every pin of both
       trees at most 55.3 ps at SS, 52.1 ps at TT and 53.4 ps at FF, against
       59.3 ps on the M5 model. Under the updated kit, release 1.1.1's ECO
       (0ba31c6): at most 52.2 ps at SS (runs/release-1.1.1.rst).
   * - C2
     - The stage table summed to 252 to 266 ps while the text said 255 to 285,
       no rule bounded the insertion below 300 ps when every stage sits at its
       limit, and the routing margin was taken from release 1.0's cluster-heavy
       tree.
     - moderate
     - The table is the latest path of attempt B stage by stage; the plan says
       the 300 ps holds for the placement, not the rules, gives the rule bound
       (about 375 ps for attempt C's rules), takes no routing margin, and adds
       the kit update's 12 to 15 ps.
     - Attempt B 285.1 ps, attempt C 292.2 ps at the tree stage. Attempt B
       routed: 266.6 ps and 30.9 ps at SS (runs/clock-tree-1.1.rst). Under the
       updated kit, release 1.1.1's ECO (0ba31c6): 267.8 ps and 26.5 ps at SS,
       5.4 ps over its frozen block's insertion.
   * - C3
     - A tree built to 45 ps on the M5 model and read up to 1.3 times that once
       routed sits at 58.5 ps; the kit update's 12% on the wire adds about 7%,
       so a frozen tree ends at about 62 ps against the 60 ps limit in the ECO,
       where nothing can repair it.
     - serious
     - The tree aims at 43 ps, 60 / (1.3 x 1.074); the plan states that the 1.1
       tree is checked under the updated kit before it is frozen.
     - Attempt C: 14 of 1,218 tree nets over 43 ps (attempt B: 25 by the same
       count), worst 60.1 ps at a root edge; insertion 292.2 ps, about 305 ps
       under the update (est.). Attempt B routed: at most 55.3 ps at SS where
       the M5 model read 59.3 ps, so the routed factor is at most 1.0 on the
       worst pins, not 1.3; attempt E routed: at most 57.9 ps at SS. Under
       the updated kit (``make eco-checks``, the clock report at SS, TT and FF
       on the ECO's own extraction): release 1.1 58.9 ps; release 1.1.1 at
       51d3c9c 63.3 ps at ``clk_tree_l3_5_1/A`` (frozen 59.0 ps), which the
       ECO may not move, so the stage before detailed routing now moves a
       tree buffer whose input reads over 70 ps on the global route's
       estimate toward its driver; at 0ba31c6 49.8 ps frozen and 52.2 ps in
       the ECO (runs/release-1.1.1.rst).
   * - C4
     - The leaf rule (20 registers, 40 um) did not bound a clone's load, and
       ICGx8DC's edge reaches 48 ps at 35 fF at SS.
     - moderate
     - A leaf whose estimated load is over 30 fF is split (42.0 ps at SS); the
       plan gives the measured worst leaf.
     - Attempt B: heaviest gated leaf 23.8 fF, 37.3 ps at its farthest
       register; 65 original gates 0.6 to 22.7 fF. Attempt C: estimate at most
       26.6 fF, no leaf split, farthest register of any gated leaf at 37.7 ps.
   * - C5
     - The plan did not say what the kit-update ECO does to a frozen tree,
       whether any clock cell or sink is banned, or what insertion, skew, edge
       and SRAM margins the tree keeps for the 12% capacitance rise.
     - moderate
     - New plan section (Kit update and the frozen tree): the tree is frozen
       and only extracted again; no tree cell is banned and the sinks are LVT;
       expected deltas and the margins kept at build.
     - Release 1.1 run (runs/release-1.1.rst): the ECO of the routed frozen
       block under the updated kit, clock report at SS, TT and FF in both
       modes: 272.6 ps insertion and 31.1 ps skew at SS (frozen 268.5 and
       32.6 ps), every SRAM within 10.5 ps, clock-path slew 58.9 ps; 0 cells
       moved, and sign-off's frozen check finds no change to the clock tree
       or the placement. No clock cell was among the 113 replaced (all
       AOI221x1).
   * - C6
     - The release 1.0 SRAM offsets were set against registers spread over 99
       ps; with the 1.1 tree's 25 ps spread, ``grid_h0`` at -160 ps leaves its
       read capture short of hold at SS, and the offsets drift by 30 to 40 ps
       from SS to FF.
     - serious
     - The offset table that release 1.0's clock report reads is kept. The plan
       gives each macro's hold window from the tree stage and proposes 1.1
       offsets at its middle (estimate, typical-only SRAM model).
     - Attempt B: ``grid_h0`` read capture +10.1 ps at SS after 12 hold
       buffers, the only macro path repaired; windows in the plan. Attempt C
       (``grid_h0`` at -159 ps, register skew 19.1 ps): 197 hold buffers on its
       read data. Attempt B routed: ``grid_h0`` at -137.5 ps with no pad, 22.5
       ps off -160, out of its branch's reach. Release 1.1 designs the offsets
       at the windows' middles within the branch's routed reach (plan, SRAM
       clock branch). Attempt E routed (before its hold buffers): every SRAM
       within 13.2 ps of its 1.1 offset at SS, ``rm_buffer`` the farthest.
   * - C7
     - Pads balance at SS, but pads and tree cells speed up at FF while wire
       does not, so FF skew is wider than SS skew, and a direct path between
       registers of two leaves tolerates only about 22 ps of capture lateness
       at FF.
     - moderate
     - The plan states the skew target per corner (40 ps at SS, TT and FF
       reported), the hold allowance, and that hold is repaired after the tree
       at both corners; pads are SLVT only.
     - Attempt B: 24.9 / 25.1 / 29.7 ps at SS / TT / FF, 4,098 hold buffers.
       Attempt C: 19.1 / 22.8 / 26.7 ps, 3,931 hold buffers. Attempt B routed:
       30.9 / 29.6 / 34.4 ps; sign-off hold +7.5 / +2.4 / -4.9 ps at SS / TT /
       FF, the one miss a scan input port path. Attempt D (10 ps at global
       route, routed hold stage): +6.5 / +0.7 / -5.5 ps, the same miss.
       Attempt E routed: 31.5 / 31.8 / 36.0 ps.
   * - C8
     - Chains are stitched before the clones exist and change gated group every
       3.3 flops, so most shift links join two leaves; a hold repair in
       ``func`` with ``scan_en`` at 0 would never see those ``SI`` paths.
     - moderate
     - The tree stage repairs hold with ``scan_en`` free, so the ``SI`` paths
       are repaired in the same pass; the plan states it and the lockup-latch
       reason.
     - Attempt B: 2,722 ``SI`` pins protected by the tree stage's hold buffers,
       and ``scripts/scan_shift.py`` shifts all 9 chains of its tree-stage
       database. Attempt C: 2,470. Attempt B routed, sign-off in ``shift`` at
       FF: -4.9 ps on ``scan_in[7]`` to the first flop of its chain, every
       flop-to-flop shift path met.
   * - C9
     - With 497 clones that the RTL does not have, a clone wired to another
       gate's registers, a clone on the wrong enable, or a clone with ``SE``
       tied low could pass an equivalence set-up that matches gates by name or
       runs with ``scan_en`` at 0.
     - moderate
     - Sign-off's equivalence check judges the final netlist; the plan lists
       what the project's structural check of the clones must verify and the
       three broken netlists it must fail on, and a scan shift run with every
       enable held low.
     - Sign-off's ``equiv`` group passes on attempt B's tree-stage database
       (``scan_en`` at 0), and the scan shift passes on it; on B's routed
       block sign-off's ``equiv``, ``structure``, ``rtl`` and ``gatesim``
       pass. The structural check of the clones (``make check-clones``)
       passes on attempt E's final netlist (562 gates and clones, 497
       clones of 57 gates, 9,170 registers, each behind one gate of its
       synthesized gate) and fails on each of the three broken copies
       (``make check-clones-fails``). The scan shift with every enable held
       low: not run.
   * - C10
     - If the original gate stayed where the placer put it, its group's wire
       could grow by 50 to 100 um and its leaf reach 36 to 44 fF.
     - minor
     - Already built: the gate is swapped to ICGx8DC, moved to the centre of
       its group and held with the tree; the plan now says so.
     - Attempt B: the 65 original gates carry 0.6 to 22.7 fF.
   * - C11
     - One BUFx12f driving all three SRAM legs would carry about 43 fF and give
       about 56 ps at the end of the 85 um leg.
     - minor
     - Already built since planning run p7: each group has its own driver; the
       legs now keep 75 um between repeaters.
     - Attempt B: 44.7 and 45.9 ps on the 82 um legs of the east group. Attempt
       C: at most 40.6 ps with two repeaters on that leg.
   * - C12
     - The enable of a far clone had no budget: ENA setup is up to 78 ps at SS,
       the clone's clock leads its registers by one leaf stage, and
       ``one_word``'s enable now fans out to 52 clones in a box of 139 by 33
       um.
     - minor
     - The plan gives the enable budget (about 770 ps before fanout, at least
       600 ps after the widest one).
     - Attempt B: worst clock-gating setup +20.7 ps at SS (the flow's 20 ps
       margin), +379.0 ps at FF. Routed, sign-off: setup +51.8 ps at SS over
       every check, clock gating included.
   * - C13
     - Every level above the 562 gates now toggles every cycle, and the placed
       IR estimate was taken before any clock tree.
     - minor
     - The plan gives the tree's switched capacitance and power.
     - Attempt B: 6.69 pF always switching (about 3.3 mW at TT voltage before
       internal energy), 7.23 pF gated. Attempt B routed, sign-off: 63.39 mW
       at TT, clock part 7.91 mW (release 1.0: 59.00 and 3.32 mW); static
       drop 1.18% (1.17%). Release 1.1 run, sign-off: 63.11 mW, clock part
       7.85 mW, against 58.85 and 3.30 mW for release 1.0 on the same
       workload; drop 1.17% (runs/release-1.1.rst).
   * - C14
     - ``scan_en`` drives 11,122 pins (10,560 SDFH and 562 gate ``SE`` pins)
       and is constant by case analysis in both modes, so its delay after a
       shift-to-capture switch is never timed.
     - minor
     - The plan asks the tester to drive ``scan_en`` like the other shift
       inputs and gives the block's settling time (doc/integration.rst).
     - ``make check-scan-en`` times it as a shift input on the routed
       block: release 1.1's frozen block at most 622.6 ps at SS and its ECO
       643.6 ps, inside the 6 ns budget (runs/scan-en-1.1.rst); it fails on
       a 100 ps budget and on one SE pin disconnected.
   * - C15
     - The plan called every tree cell SLVT but padded with BUFx4 LVT; quoted
       SDFHx1 clock-to-output figures of no flop in the layout; gave the port
       as 17 ps in the table and 12 ps in the lower bound; and did not say how
       the 1.1 insertion reaches the hand-off views.
     - minor
     - Pads SLVT only; SDFHx1 LVT figures (71.5 and 77.5 ps); the port at 17.3
       ps; the views' clock-tree paths and the new median arrival.
     - Attempt C uses SLVT pads only; attempts B, D and E keep B's hooks,
       whose pads include BUFx4 LVT (plan, Release 1.1 tree). Release 1.1
       run: the views of both levels built with the designed tree, and the
       views check passes on each (runs/release-1.1.rst).
   * - C16
     - Found by sign-off, not by the review: the routed hold stage repairs
       to 3 ps at the flow's fast corner, but sign-off at FF reads some clock
       gates 17 ps slower than their Liberty table (28.7 against 11.8 ps on
       E's ``writer.gate_low01.icg_clone9``), so an input port's hold budget,
       counted from a reference register behind another gate, lost 10.1 to
       12.4 ps: ``scan_in[7]`` missed by 4.9 to 5.5 ps at FF on B, D and E.
     - serious
     - The routed hold stage holds input-port paths into gated registers
       15 ps above its margin at the fast corner (``flow/port_hold.tcl``).
       Traced since (runs/ff-gate-trace.rst): the stage read the SPEF once in
       its two-corner session, and its fast corner took no extracted wire on
       most nets (15 ps of wire into that clone's ``CLK``). The ECO and hold
       stages now read it for each corner and the port margin is 0 ps.
     - E's final database: 122 endpoints, 137 buffers in the session, none
       short of setup. The release 1.1 run's frozen block (137 port
       buffers, routed): sign-off's slack group passes, hold +1.9 ps at FF
       and +12.0 ps at TT, the port path met (runs/clock-tree-1.1.rst); its
       kit-update ECO under the updated kit: hold +7.3 ps at FF and
       +16.0 ps at TT (runs/release-1.1.rst). ``make ff-gate-trace`` on
       release 1.1's frozen block: with the SPEF read per corner every
       gate's stage at FF equals sign-off's and every gated port end reads
       0.07 ps below it. No routed run of the fixed stage has been signed
       off yet.

The release 1.2 tree (doc/plan.rst, Clocks and test, Release 1.2 tree)
changes the clock plan again. Its first text, with attempt A's structure,
was reviewed against the requirements alone, without the repository's runs,
with the aim of breaking it. The findings are below, with the attempts of
runs/clock-tree-1.2.rst. Severity as above.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - G1
     - Level 3 drives the gates under its 40 fF cap, with 5.94 fF of clock
       input each and edges up to 76 um; on the M5 model three gates at
       57 um already read about 62 ps, over the 43 ps aim and the 60 ps
       limit.
     - serious
     - Gates on loads of at most 12 fF are ICGx5 (2.20 fF of clock input);
       the spine gets an edge more while one is over its spacing
       (attempt B). The spine's last edge is two BUFx24 side by side, each
       driving half the root's drivers, and every driver from level 3 up
       whose estimated edge is over 50 ps is split, a level 3 driver with a
       root driver of its own; the nets into the gates get the trunk's
       double spacing (attempt B-bank).
     - Tree-stage trials (``make tree-trial``): attempt A 49 tree inputs
       over 60 ps, worst 102.6 ps at a gate's ``CLK``; attempt B 7 over,
       worst 68.1 ps, all of them root edges of 78 to 90 um. Routed (clock
       report): B 61.8 ps at SS at four gates' ``CLK``, B-scan 74.9 ps at
       two, both on one level 3 net into three ICGx8DC gates.
       Trial B-bank on B-scan's placement: 0 tree inputs over 60 ps, worst
       51.4 ps on the model. Routed, B-split (two splits, d021e3e):
       55.8 ps at SS and 56.4 ps at FF at worst, met on the frozen block;
       B-bank (b0888e1) routed, final block: 51.3 ps at SS and 50.7 ps at
       FF at worst (runs/clock-tree-1.2.rst).
   * - G2
     - The top of the tree was not specified: 106 nodes at level 2 give 14
       at level 3 and 13 to 14 root drivers side by side, so the spine's
       last edge carries about 33 fF, and root edges of 80 to 90 um stay.
     - serious
     - The spine's edge rule (above); level 3 carries less with the small
       gates (27 drivers against 36). The spine's last edge is two BUFx24
       side by side, each with half the root's drivers (attempt B-bank).
     - Trials A and B print each level's nodes, drivers, longest edge and
       load, the insertion and the skew (runs/clock-tree-1.2.rst): B builds
       308.8 ps and 24.2 ps at SS on the M5 model, and reads 293.2 ps and
       27.3 ps routed, but the root drivers' inputs on the spine's last edge
       read up to 62.6 ps at FF: not met. Trial B-bank: the spine's last
       edges 47.0 ps on the model after 15 splits, 305.4 ps and 22.2 ps;
       routed, B-split (one BUFx16f for the bank, 15 root drivers) reads
       the spine's last edge at 53.6 ps at SS before the hold stage.
   * - G3
     - The kit-update ECO freezes a tree whose edges may already sit near
       60 ps, and it has never run on a 1.2 tree.
     - serious
     - Margin at the tree stage: the splits and the spine's last edge of
       design review G1 and G2 hold every estimated edge above the gates
       to 50 ps (attempt B-bank).
     - Sign-off rehearsal on B-scan's routed block: the ECO replaced 113
       banned instances, added 129 cells and moved none, and signed off
       (SIGNOFF PASS, ``leda_sic_eco``), but its clock report read 2 to
       5 ps more than the frozen block's on the same edges, up to 79.4 ps
       at FF and 61.2 ps on a root edge (runs/clock-tree-1.2.rst).
       B-bank's routed block reads 8.4 ps under the limit before the hold
       stage; its ECO had not run when this record was written.
   * - G4
     - Sign-off's equivalence has never judged a netlist whose gates drive
       buffers and clones.
     - serious
     - None needed: it passes.
     - Sign-off rehearsal on attempt B-scan's routed block: ``equiv`` 6 of
       6 passed, SIGNOFF PASS on the frozen level (runs/clock-tree-1.2.rst).
       The release run's sign-off has not run.
   * - G5
     - The enable's setup budget leaves out the pads below a gate, which
       now lead its ``CLK`` further ahead of its registers.
     - moderate
     - The tree stage repairs the clock-gating checks with the rest.
     - The flow's worst routed setup at SS over every endpoint, the gates'
       ``ENA`` pins among them: +52.9 ps on attempt B, +46.4 ps on B-scan
       (the routed ECO's own timing, runs/clock-tree-1.2.rst). Sign-off's
       timing on B-scan's routed block (the rehearsal): setup +43.0 ps at
       SS, every clock-gating check included, SIGNOFF PASS. No worst
       clock-gating path has been read on its own.
   * - G6
     - Paths between registers of different gates now part at level 3 or
       above, so the 5% derate of each side's clock path applies to about
       130 ps more, and hold needs more buffers.
     - serious
     - Attempt B-scan stitches each gate's flops together along the scan
       chains, so that most shift links stay in one gate's subtree.
     - Tree stage of attempt A: 6,880 hold buffers (release 1.1: 4,085),
       3,278 ``SI`` pins against 2,445. Routed: B 5,727 in all, over the
       target of 4,509; B-scan 2,159 (453 ``SI`` pins at the tree stage).
   * - G7
     - The SRAM offsets are aimed with release 1.1's routing shift.
     - moderate
     - None yet.
     - Trial B builds every SRAM within 2 ps of its aim on the M5 model;
       routed, B's macros come 10 to 15 ps earlier than designed (within
       15.1 ps) and B-scan's within 8.1 ps. Met, with less margin than
       release 1.1's 12.8 ps on B.
   * - G8
     - With every gate enable held low, a reset term could open the gates,
       and a zero-delay shift could race on unequal clock paths.
     - moderate
     - The scan shift check forces ``ENA`` low at every gate and clone pin.
     - Attempt B's final netlist: the 9 chains shift as built and with every
       gate's ``ENA`` held low.
   * - G9
     - The clone check's broken copies test release 1.1's faults only.
     - moderate
     - Three more copies: a gated register on a free leaf, a gate clocked
       from below another gate, a buffer below one gate fed from another.
     - Release 1.1's netlists: passes, and fails on each of the five copies
       that apply; the 1.2 netlist is in runs/clock-tree-1.2.rst.
   * - G10
     - The clock-path slew report must read the new cells below the gates,
       in both modes.
     - moderate
     - ``scripts/clock_report.tcl`` walks the tree from the clock ports,
       not by names.
     - Attempts B and B-scan routed: it reads 13,177 and 13,219 clock pins
       in both modes at SS, TT and FF, the cells below the gates among them,
       and fails on their slews.
   * - G11
     - Static IR has not been read with the 1.2 tree's root drivers side
       by side.
     - moderate
     - None needed: it passes.
     - Sign-off rehearsal on attempt B-scan's routed block: static IR drop
       1.16% (8.1 mV; release 1.1 1.17%), ``ir`` passed
       (runs/clock-tree-1.2.rst). The release run's sign-off has not run.
   * - G12
     - The first power figure did not add up (its parts 3.19 against
       3.48 mW), named no target and did not say whether sign-off counts
       the cells below a gate at the gate's rate.
     - minor
     - The estimate is now OpenSTA's at TT per part
       (``flow/clock_power.tcl``); release 1.0's sign-off output shows cells
       below a gate at the gate's rate (runs/power-split.rst); the target is
       release 1.0's 3.30 mW.
     - runs/clock-tree-1.2.rst.
   * - G13
     - Points of the text: cell sizes of the spine and pin buffer, the
       gate's cap and placement, the names of level 1 drivers below a gate.
     - minor
     - The specification's Release 1.2 tree section: the structure table
       names every cell and Vt, the gates' 12 fF rule and placement, and the
       names of the leaves and level 1 drivers.
     - None: a text point, with no test.
