Full sign-off
=============

The efgh block
--------------

``signoff run signoff/leda_sic.toml --out build/signoff/leda_sic -j 10
--record`` (signoff 1.6d), in full, on the routed ``efgh`` block: RTL of
ca6288d, placement of the flow of 620ecc3, clock tree, routing and the ECO
stage of the flow of a575a95 (the ECO swapped no cell). The run took about
35 minutes; runs/signoff.csv holds its figures.

As run, the verdict read **SIGNOFF FAIL**, only because three rows of
``signoff/pending`` were stale: routing, ir and clocks passed, and their
rows were taken out afterwards. Two checks miss and stand open in
``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack
     - hold at FF -2.5 ps in both modes, 6 of 22,467 endpoints
       (``u_sequencer.cb_beat_data[50]`` to ``u_turbo_encoder.store.beat[50]``)
     - the flow repaired hold to +10 ps with global-route parasitics, and
       the routed wires took 12 ps of it; the ECO found no SLVT cell to swap
       on these paths (eco.rst)
   * - electrical
     - slew at FF 324.8 ps against the fast Liberty's 320 ps on 11 of the 98
       loads of ``net6381`` (BUFx10 ``place6382``), both modes
     - left by the flow's repair after global routing; routed, the net reads
       315.3 ps at SS and 324.8 ps at FF (which corner and parasitics the
       repair judged it by was not traced)

.. list-table::
   :header-rows: 1

   * - Figure
     - func
     - shift
   * - setup slack SS / TT / FF
     - +37.3 / +205.7 / +280.6 ps
     - +546.5 / +660.1 / +721.8 ps
   * - hold slack SS / TT / FF
     - +12.5 / +7.7 / -2.5 ps
     - +12.5 / +7.7 / -2.5 ps

- DRC: 0 violations on the 108 of 540 windows that the deck ran on; 113,330
  markers in 15 rules that stock blocks also break, not judged. LVS passes.
  The router's own check (routing) finds no violation.
- Static IR drop at the bump feed points (165 on VDD, 180 on VSS): 1.17%,
  8.2 mV, against 3%.
- Power: 58.7 mW from the workload at TT, 45.8 mW of it the macros' own
  figures; leakage 1.2 mW.
- Clocks: worst clock-pin slew 38.4 ps (60 ps allowed at TT), latency 377 ps
  at SS, skew 96 ps, port skew 38.1 ps; the check passes.
- Cells: 112,931 placed; 56.0% of the core at the end; cell area 14,717 um2
  (15,539 for ``abcd``).
- Coverage 99.7% of lines and 98.4% of branches; mutants 86.7% (control
  90%), 12 set aside by rule.

The project's own checks on the final layout
(``make -f scripts/checks.mk check-all CHECKS_DIR=build/checks/efgh2``, and
``check-all-fails`` on the same block before its rebuilt ECO stage, with the
same netlist):

- four-state reset check: passes on the RTL, the synthesized and the final
  netlist;
- scan shift: passes, nine chains of 10,560 flops;
- SLVT share: 13.8% of 112,931 cells;
- clock tree (OpenRCX): func at SS, insertion 460.2 ps and skew 214.5 ps
  against 300 ps and 40 ps, **fails**; the skew counts the SRAMs, which the
  flow clocks 110 to 140 ps ahead of the registers on purpose; worst clock
  tree pin slew 129.9 ps at SS (at the SRAM taps' long wires);
- each check failed as it should on its broken input.

An earlier sign-off of the ``efgh`` block, whose ECO stage wrote the
database from its extraction session, failed DRC (33,591 V1 enclosures by
M2 and 2,087 corner spacings in the deck) and LVS (ten wires missing from
the stream), and the router's own check found about 7,000 corner spacings.
The rebuilt stage leaves the router's database untouched (eco.rst).

The abcd block
--------------

``signoff run signoff/leda_sic.toml --out build/signoff/leda_sic -j 10
--record`` (signoff 1.6d) judged the routed ``abcd`` block in full: both
modes (``func``, ``shift``), SS, TT and FF, parasitics, power from the
workload, static IR drop, DRC and LVS. Inputs: ``build/leda_sic`` from the
``abcd`` results (RTL of ca6288d, flow of 6b7e4cc with the detailed-routing
hook of 99ef61e). The run took about 36 minutes at ``-j 10``; its figures are
in runs/signoff.csv.

Verdict: **SIGNOFF FAIL**. Every check that failed did so because its
pending row was stale (the check passed) or because it missed: gatesim,
equiv, rtl, power, drc, sdc, constrained, exceptions, goals and record passed
with nothing left to hold their rows, and those rows were taken out. Five
checks miss and stand in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack
     - hold at FF -4.1 ps in both modes, 13 of 22,467 endpoints
       (``u_sequencer.load_f2[11]`` to ``f_double[12]``)
     - the flow repaired hold to +10 ps with global-route parasitics; the
       routed wires took 14 ps of that
   * - clocks
     - clock-pin slew at TT 133.9 ps against 60 ps, 160 of 10,560 register
       clock pins, both modes
     - leaf nets of the grid store's gated assembly groups, whose registers
       stand along a macro's pin edge; the tree builder sized them with the
       M5 wire model and left nets of up to 140 um
   * - electrical
     - slew 328.6 ps against 320 ps at ``scan_out[0]``'s last flop; six scan
       ports with no buffer between port and flop
     - the chains are stitched after ``buffer_ports``, and the scan ports got
       no buffers of their own
   * - routing
     - one M4 spacing marker at (259.546, 148.104) um
     - ``cb_int`` abutted ``cb_nat``, and the wire to ``cb_nat``'s lowest
       read-data pin ran against ``cb_int``'s edge
   * - ir
     - no drop computed: the feed points lie on no M9 wire of their rail
     - pdngen centres a strap on its offset and starts with the ground net,
       so ``flow/pdn.tcl`` put each strap 0.95 um and half a pitch off its
       bump

Figures of the run (runs/signoff.csv and ``report.json``):

.. list-table::
   :header-rows: 1

   * - Figure
     - func
     - shift
   * - setup slack SS / TT / FF
     - +4.9 / +199.2 / +270.1 ps
     - +534.5 / +652.4 / +717.2 ps
   * - hold slack SS / TT / FF
     - +10.0 / +5.9 / -4.1 ps
     - +10.0 / +5.9 / -4.1 ps

- DRC: 0 violations on the 108 of 540 windows that the deck ran on; 116,774
  markers in 16 rules that stock blocks also break, not judged. LVS passes
  (the GDS's metal and vias traced to the cells' pins; the kit has no LVS
  deck).
- Power: 59.2 mW from the workload at TT, 45.8 mW of it the macros' own
  figures; leakage 1.2 mW.
- Clocks: latency 379 ps at SS, skew 74.9 ps (sign-off's figures), port
  skew 20.6 ps (within the 30 ps bar).
- Cells: 124,975 placed, 104,131 synthesized; 57.6% utilization of the core
  at the end.
- Equivalence and the RTL match compared with ``scan_en`` at 0; 75 of 33,123
  compare points rest on 20,000 random cycles rather than a proof.
- Mutants: 86.7% (control 90%); 12 set aside by rule.

The project's own checks on the final layout
(``make -f scripts/checks.mk check-all CHECKS_DIR=build/checks/final``, and
``check-all-fails``):

- four-state reset check: passes on the RTL, the synthesized and the final
  netlist;
- scan shift: passes, nine chains of 10,560 flops, lengths equal to the
  chain report;
- SLVT share: 12.5% of 124,975 cells;
- clock tree (OpenRCX extraction of the final database): func at SS,
  insertion 480.3 ps and skew 119.0 ps against 300 ps and 40 ps, **fails**;
  worst clock-tree pin slew 152.1 ps at SS, 145.4 at TT and 142.4 at FF
  (the SDC sets no clock-path slew limit, so the script holds none);
- each check failed as it should on its broken input.
