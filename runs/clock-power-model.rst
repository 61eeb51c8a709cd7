Clock power at the tree stage
=============================

An attempt at a new clock tree is judged at the tree stage, on the database
that ``flow/tree_post.tcl`` leaves (``4_cts.odb``), before it is routed. The
figure that counts is sign-off's clock network power at TT on the bench
workload (``clock_power_mw``): 3.32 mW for release 1.0's tree and 7.85 mW
for release 1.1's. ``flow/clock_power.tcl`` gives that figure for a tree-stage
or a routed database, split by part of the tree, and this record calibrates
it against sign-off on both releases.

Running it
----------

You run it on the tree stage of a flow variant with::

    make clock-power FLOW_VARIANT=tree12

and on any other database by naming it, for example a routed block with its
SPEF::

    make clock-power CLOCK_POWER_ODB=<build>/flow/results/asap7/leda_sic/base/6_final.odb \
      CLOCK_POWER_PARASITICS=<build>/flow/results/asap7/leda_sic/base/6_final.spef

The report goes to ``build/checks/clock_power/<variant>.txt``, with one line
per tree cell in ``<variant>.cells.tsv``. ``CLOCK_POWER_PARASITICS`` is
``placement_m5`` (the default: the tree stage's own estimate, clock wires on
M5 and the kit's placement RC for the rest), ``placement`` (the kit's
placement RC for every wire) or a SPEF file. The gates' open fractions come
from ``flow/gate_open.txt``. With ``CLOCK_POWER_GATE_OPEN=`` left empty they
come from sign-off's activity file (``CLOCK_POWER_ACTIVITY``, the toggle rate
of each gate's ``GCLK`` over that of ``clk``). ``make clock-power-fails``
shows the script failing on a table that lacks the lines of one gate.

The report has one row per part of the tree, from the clock port down:
``clk_pin_buffer``, ``clk_spine*``, each level ``clk_tree_l<N>*``, the pads
``clk_pad_*``, the leaves ``clk_leaf_*`` and ``clk_gate_leaf_*``, the gates
and their clones, the parts below the gates, the SRAM branch ``clk_sram*``
and the ``cfg_clk`` tree. Cells named otherwise, such as the tree builder's,
count as other cells above or below the gates. Each row gives the internal,
switching, leakage and total power in mW, the capacitance of the nets that
its cells drive (``C``, wire and pins) and that capacitance times the open
fraction of the net (``fC``). Below the table stand the ungated cells, with
the capacitance they switch every cycle, and the gates with everything below
them, with their capacitance as built and weighted by open fraction.

How it counts
-------------

The script reads the kit's TT Liberty of the three Vts, the files that
sign-off's power run names, the layout, the functional constraints and the
parasitics, and walks each clock from its port through buffers, inverters
and gates to the register and macro clock pins. Each net gets the product of
the open fractions of the gates above it, so a net several buffer levels
below a gate toggles at that gate's rate. A clone ``G_clone<k>`` or
``G.icg_clone<k>`` takes gate G's fraction. Any other cell on a clock net, a
gate reached on another pin than ``CLK``, a gate without a fraction, a
missing file or clock, or a tree without cells or gates stops the script
with a failure.

The power is OpenSTA's own ``report_power``, not a sum of C V squared f
computed beside it. Every pin of a net with open fraction f is given a
toggle rate of 2 f per clock period and a duty of f/2 (the call that
``set_power_activity -pins`` makes), each gate's ``ENA`` a duty of its own
open fraction, and each gate's ``SE`` is held low. The nets above the gates
keep the clock's own activity. The timer then takes the internal energy
from the Liberty tables with their when conditions, the switching power from
the annotated capacitance and the leakage by state. The ``SE`` setting
matters: the timer's power analysis ignores the case analysis on
``scan_en`` and gives it the default input activity, and with that the 562
gates of release 1.1 read 0.38 mW more, because the closed-gate tables are
weighed by the chance that ``SE`` is low.

The cells that the walk finds must be the cells that OpenSTA counts in its
clock group, to within 0.1%, or the script fails. Sign-off's
``clock_power_mw`` is that group: on each release its per-instance file
(``power/instances.tsv``), summed over the instances that its
``power/clocks.log`` puts in the clock group (1,128 and 1,820), gives the
figure in ``report.json`` exactly, and on the routed blocks the walk finds
exactly those instances.

Calibration
-----------

The script (commit 8d2274e) ran on the tree-stage and routed databases in
the build folders of the release 1.1 run (bb780fb, runs/release-1.1.rst)
and the release 1.0 run (95b5e44, runs/release-1.0.rst), with the open
fractions of each build's own sign-off activity file, and is set against
``clock_power_mw`` in the report of that build's ``make signoff``
(``signoff/leda_sic/report.json``, frozen block). The routed runs read
``6_final.spef``, whose content is that of sign-off's TT SPEF
(``signoff/leda_sic/parasitics/TT.spef`` differs only in its date line). The
factor is sign-off's figure over the estimate.

.. list-table::
   :header-rows: 1

   * - Database
     - Parasitics
     - Release 1.0 (mW)
     - Factor
     - Release 1.1 (mW)
     - Factor
   * - tree stage
     - ``placement_m5``
     - 3.484
     - 0.953
     - 8.081
     - 0.972
   * - tree stage
     - ``placement``
     - 3.469
     - 0.957
     - 8.295
     - 0.947
   * - routed
     - ``6_final.spef``
     - 3.319
     - 1.000
     - 7.842
     - 1.002
   * - sign-off
     - its TT SPEF
     - 3.320
     -
     - 7.854
     -

Routed, the model gives sign-off's figure within 0.2%. What remains on
release 1.1 (0.012 mW, all in the gates' internal power) is the toggling of
the enables themselves, which the model leaves out: with each ``ENA`` pin's
toggle rate and duty also taken from sign-off's activity file, the same run
reads 7.854 mW. Per part, the routed run of release 1.1 and sign-off's
per-instance file agree to the last printed digit outside the gates.

At the tree stage the estimate reads 3% to 6% high, mostly because the
placement estimate on the M5 model gives the tree's nets 4.5% (release 1.1)
and 6.5% (release 1.0) more capacitance than the routed block has. Take the M5 model, the tree
stage's own, and multiply by 0.97 for a tree of release 1.1's kind to
compare with sign-off. Release 1.0's tree, whose wire is mostly in large
leaf clusters that the estimate overstates (doc/plan.rst, Clocks and test,
Insertion and skew), gives 0.95, so the factor is
known to about 2%. The kit's placement RC gives the same factor (0.95) for
both trees, but its clock wire resistance (51 ohm/um against 19.3 on M5)
slows the edges and raises the internal power, most of all at the gates.
The estimate that doc/plan.rst uses for release 1.2 (Clocks and test,
Release 1.2 tree, Power of the tree, release 1.2), at SS with every gate's
internal power at the full clock rate, read 7.31 mW for release 1.1's tree,
7% under sign-off, and was not set against release 1.0's.

With ``flow/gate_open.txt`` (the project's count on the RTL bench) instead
of sign-off's activity, release 1.1's tree stage reads the same 8.081 mW.
Release 1.0's reads 3.465 mW against 3.484, since its sign-off ran the bench
of 95b5e44 (37,723 ns of workload, without the idle windows of the later
bench).

A tree-stage run takes about 75 s and 1.4 GB at 4 threads, a routed one
about 110 s and 1.9 GB.

Where the power goes
--------------------

Release 1.1, tree stage (M5 model) and routed, mW:

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Tree stage
     - Routed
     - C, tree stage (pF)
   * - ``clk_pin_buffer`` and ``clk_spine*``
     - 2
     - 0.041
     - 0.036
     - 0.040
   * - ``clk_tree_l4*`` (root)
     - 5
     - 0.096
     - 0.083
     - 0.099
   * - ``clk_tree_l3*``
     - 11
     - 0.192
     - 0.167
     - 0.196
   * - ``clk_tree_l2*``
     - 30
     - 0.477
     - 0.438
     - 0.500
   * - ``clk_tree_l1*``
     - 146
     - 3.007
     - 2.919
     - 3.662
   * - ``clk_pad_*``
     - 251
     - 1.484
     - 1.466
     - 1.232
   * - ``clk_leaf_*``
     - 91
     - 1.154
     - 1.134
     - 1.027
   * - gates and clones
     - 562
     - 1.383
     - 1.369
     - 7.498 (0.682 weighted)
   * - ``clk_sram*``
     - 15
     - 0.232
     - 0.215
     - 0.282
   * - ``cfg_clk`` tree
     - 15
     - 0.016
     - 0.015
     - 0.097
   * - total
     - 1,128
     - 8.081
     - 7.842
     -

The 566 ungated cells draw 6.70 mW and switch 7.14 pF every cycle, half of
it the 562 gates' clock inputs (6.39 fF each at TT). The gates and the nets
below them draw 1.38 mW, of which 1.00 mW is the gates' internal power: a
closed ICGx8DC still spends its clock pin's energy on every edge. The
gated nets hold 7.50 pF as built and 0.68 pF weighted by their open
fractions. Release 1.0's tree reads 3.484 mW at the tree stage: 2.30 mW
in the 257 builder cells above the gates (2.48 pF every cycle), 0.04 mW in
its 65 ICGx2 gates and 1.14 mW in the 1,483 cells below them (12.48 pF as
built, 1.06 pF weighted).

The registers' own clock pins are not in the figure. Sign-off counts their
internal power in its sequential group, and moving the gates up the tree
leaves their toggle rate as it is.

The tree cells in the Liberty
-----------------------------

``runs/tree-cells.rst`` (``make tree-cells``, ``scripts/tree_cells.py``)
tabulates the candidate buffers and gates in SLVT, LVT and RVT: input
capacitance, delay and output edge at SS for a 40 ps input edge and 10 to
40 fF, internal energy per transition and leakage at TT, and for each gate
its clock pin's energy per CLK transition open and closed, which the
Liberty gives under when conditions. For the next tree it reads as
follows.

- A closed gate costs its clock pin's energy. ICGx8DC takes 0.81 fJ per CLK
  transition closed in SLVT, 0.40 fJ in LVT and 0.27 fJ in RVT (at a 40 ps
  edge), so at 1 GHz a closed SLVT gate draws about 1.6 uW and an LVT one
  0.8 uW. The small gates (ICGx1 to ICGx5) take 0.42, 0.24 and 0.17 fJ,
  with a third of the clock input capacitance (2.35 against 6.39 fF) but a
  much slower output.
- For a given delay, SLVT buys it with a smaller cell and LVT with a larger
  one. For buffers the internal energy then comes out about even at 30 and
  40 fF (within 40 ps at 30 fF: BUFx10 SLVT 3.11 fJ, BUFx12f LVT 3.03 fJ),
  and at 20 fF the smaller SLVT cell is cheaper (within 35 ps: BUFx6f SLVT
  1.97 fJ, BUFx12f LVT 3.02 fJ), with half the input capacitance for the
  level above to switch. LVT leaks about a tenth as much. RVT meets the
  tree's 43 ps edge aim only at long delays.
- For gates LVT is cheaper at equal delay, because a gate is mostly closed
  and LVT halves the closed energy: within 35 ps at 20 fF, ICGx6p67DC LVT
  spends 1.26 fJ a cycle when open one cycle in ten, ICGx5p33DC SLVT 2.14 fJ.
  Above about 26 fF no LVT gate keeps its output edge within the aim, so a
  heavier gated load needs an SLVT gate or a buffer below the gate.
- Leakage matters little in a clock tree: a BUFx16f SLVT at 20 fF draws
  10.8 uW at 1 GHz from its internal energy alone, against 0.10 uW of
  leakage, and the whole tree of release 1.1 leaks 0.07 mW.

So for the gates LVT gives the least energy and leakage for a given delay
wherever its slower edge still meets the aim. For the buffers, which toggle
every cycle or with their gate, the energy at equal delay is the same
within a few percent at 30 and 40 fF and favours the smaller SLVT cell at
20 fF, and LVT saves only leakage, about 1% of a clock buffer's power.

What was checked and what was not
---------------------------------

The walk below a gate was checked on a copy of release 1.1's tree-stage
database with two BUFx12f inserted in series between the gate
``u_datapath.lane[0].antenna0.gate.icg`` and its registers: both were found
below the gate at its fraction 0.136, and the total rose by the 0.003 mW
they add. Release 1.2's attempts B and B-scan (runs/clock-tree-1.2.rst)
are routed trees with gated buffer subtrees. On B the estimate reads
3.844 mW in the trial, 3.859 mW on the tree stage's database and 3.701 mW
routed, where sign-off's power group reads 3.703 mW (factors 0.963, 0.960
and 1.001); on B-scan 3.941 mW on the tree stage's database and 3.776 mW
routed, against sign-off's 3.778 mW (0.959 and 1.001). The ECO blocks were not run. The enables' own toggles are
left out, and a gate's clones are given the gate's fraction rather than
their own count (they share its enable). Gates in series would be taken as
independent, their fractions multiplied. The design has none. SS power is
not given, since sign-off judges power at TT.
