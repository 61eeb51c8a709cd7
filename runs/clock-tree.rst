Clock tree
==========

The first trees were built on the ``abcd`` placement (RTL of ca6288d). Each
step below changed one thing, and the figures come from the tree stage's own
log or from ``scripts/clock_report.tcl`` with placement parasitics at SS.

Gated groups
------------

About 9,200 of the 10,560 flops sit behind 65 clock gates. The tree builder
makes a subtree behind each gate and a separate tree from the root to the
gates, and balances the two only coarsely. Flop arrivals at SS per group on
the first tree, before any repair::

    free registers on clk         1,313 flops   up to 502 ps
    u_datapath.lane[1].combine      541 flops   376 to 434 ps
    u_grid_store.one_word         1,024 flops   404 to 425 ps
    u_reg_file.carrier[*] gates  14 to 54 each  405 to 457 ps

The tree stage now measures each gated group after the tree is built and puts
BUFx2 stages in front of the gate of every group whose median is more than
12 ps ahead of the free registers' median (448 ps on the tree of the ``abcd``
run). One stage moved a group by 25.6 ps, and 69 stages brought the group
medians to 438 to 456 ps. The
clock cells are then held in place (FIRM), so that legalization around
repair buffers cannot pull them away.

SRAM clock pins
---------------

The SRAM clock pins are taken off before the tree is built and each SRAM
gets a leaf buffer of its own afterwards. The first version put that buffer at
the macro's clock pin, hung on the input net of the nearest leaf buffer. The
upper net then carried up to 85 um of extra wire, and the clock report read::

    clk: latest sink 622.1 ps at u_turbo_encoder.writer.rm_buffer.macro/clk
    clk: worst slew 352.1 ps at clkbuf_macro_u_turbo_encoder_writer_rm_buffer_macro/A

The buffer now stands beside that leaf buffer and is a BUFx12, which drives
the long wire to the macro itself. The latest sink moved to 586 ps and the worst
slew to 213 ps, at a leaf that the tree builder had placed 120 um from its
driver::

    clk: worst slew 212.7 ps at clkbuf_leaf_20_u_datapath.lane[0].antenna0.gate.gated_clk/A

The ``chain`` run below added ``repair_clock_nets -max_wire_length 60``
before the macros are hung.

The ``chain`` run also hung each SRAM buffer one level higher, on the input net of
the buffer above the nearest leaf, so as to clock the macros ahead of the
flops. Where that buffer was one that ``repair_clock_nets`` had put on a long
leaf wire, the macro stayed at the leaf level, and the BUFx12 with its wire of
up to 85 um to the macro pin still made the macros late (flop median 482 ps)::

    u_grid_store.grid_y0.macro   578 ps      u_grid_store.grid_y1.macro   457 ps
    u_grid_store.grid_h0.macro   550 ps      u_turbo_encoder.store.cb_nat.macro  554 ps

Scan enable and hold
--------------------

Under the functional case analysis the repair took ``scan_en`` for a constant
and left its 10,626 loads on one net (GRT-0281 at global routing). The tree
stage now lifts the case analysis once the SDC is read again, and repair
buffered the net with 977 buffers. Sign-off's modes still hold it at 0 or 1.

Hold repair after the tree added 19,567 buffers on the unbalanced tree,
17,913 on the balanced one, and 19,199 once the SRAM buffers moved. The chains
had been stitched by location alone, so that a shift path often ran from one
gate's group into another's. The ``chain`` run walked each stripe one clock
group at a time (commit dace8ee). Its tree took 16,101 hold buffers, and
15,224 with the SRAM buffers one level higher. Traced through buffers and
inverters to the pins that they protect, the 15,224 end at::

    SRAM inputs (wd_in, addr_in, we_in, ce_in)   11,528
    SDFH D pins                                   1,571
    SDFH SI pins                                    445
    other gates                                   1,680

So the SI paths now need few buffers, and three quarters protect the SRAM
inputs, whose Liberty asks for 50 ps of hold (55 ps with the 10% derate)
while the macros are clocked 60 to 100 ps after the flops that drive them.
Clocking the macros about 50 ps ahead of those flops, from a branch of their
own off the upper tree with delay stages tuned like the gated groups, should
remove most of them by the same arithmetic; it has not been built.

.. list-table::
   :header-rows: 1

   * - Tree
     - Hold buffers
     - Insertion at SS
     - Skew at SS
     - Worst clock slew at TT
   * - Stock builder, SRAM buffers at the pins
     - 19,567
     - about 580 ps
     - about 180 ps (groups 403 to 582 ps)
     - not measured
   * - Groups balanced, SRAM buffers at the pins
     - 17,913
     - 622 ps
     - 198 ps
     - 354 ps
   * - Groups balanced, SRAM buffers beside the leaves
     - 19,199
     - 586 ps
     - 162 ps
     - 206 ps

The plan's targets are 300 ps of insertion and 40 ps of skew at SS. Neither is
met: the latest sinks are the SRAMs, about 60 ps behind the flops, and the
spread inside the largest gated groups is about 60 ps.

The chain run
-------------

The ``chain`` run (flow of commit ae0cbd3) combined the group-wise stitching,
``repair_clock_nets``, the higher SRAM buffers and a setup margin of 40 ps. Its
tree stage ended at +40.4 ps of setup and +10.0 ps of hold. Global routing
then stopped in legalization after the post-route repair::

    [INFO DPL-0034] Detailed placement failed on the following 8 instances:
    [INFO DPL-0035]  wire23248
    [ERROR DPL-0036] Detailed placement failed.

The eight were buffers that the repair had put on long wires, and the
legalizer found no site for them within its default window of 100 rows. With
a window of 120 um (commit 122c95a) the legalization passed, but the run's
first global route had taken 14 minutes and its incremental route after the
repair took over 20 minutes on one thread (the ``abcd`` run's first route
took 2.5 minutes), and the run was stopped to leave the session's time to
the ``abcd`` run. Its flow changes
were taken back out, so the flow at the landing is that of the ``abcd`` run
(commit 6b7e4cc) with the trunk widths taken back before detailed routing.
The group-wise stitching and an early SRAM clock branch are the next changes
to try.

SRAM clock level and clock-net splitting
----------------------------------------

The full sign-off of the routed ``abcd`` block (signoff-full.rst) read the
SRAM inputs with 58 to 146 ps of hold slack at SS but only -4 to 29 ps at FF
after repair, and 87 to 611 ps of setup slack. With the macro model's 50 ps
of hold at every corner, an SRAM clocked 60 to 100 ps after the registers
that feed it needed four to six buffers an input at FF; the setup slack at SS
left room to clock it earlier.

``flow/clock_macros.tcl`` now raises each macro's tap one tree level at a
time, all macros together, from the parent of the nearest leaf towards the
root, and keeps the first level at which the worst hold slack over the
macro's inputs (both corners, placement parasitics, before repair) reaches
the flow's hold margin, as long as their setup slack stays above 100 ps. A
second BUFx12 stands at the macro when the tap is over 40 um from its clock
pin. On the ``abcd`` placement (run ``tap``, tree stage only, hold margin
10 ps):

.. list-table::
   :header-rows: 1

   * - Macro
     - Level kept
     - Clock at SS
     - Input setup
     - Input hold
   * - grid_h0, grid_y0
     - 8
     - 310 and 330 ps
     - 437 and 564 ps
     - +27.5 and +20.5 ps
   * - grid_h1, grid_y1, rm_buffer
     - 4 to 5
     - 349 to 362 ps
     - 268 to 567 ps
     - +12.0 to +17.7 ps
   * - cb_int, cb_nat
     - 2 to 3
     - 410 and 461 ps
     - 420 and 459 ps
     - +15.9 and +15.4 ps

The tree stage then inserted 7,078 hold buffers instead of the ``abcd``
run's 19,199, and ended at +24.9 ps of setup and +9.8 ps of hold.

Sign-off also read 160 register clock pins over its 60 ps edge at TT, all on
nets of the grid store's gated assembly groups, whose registers stand along
a macro's pin edge. ``flow/clock_slew.tcl`` splits each clock net whose
slowest register edge is over 40 ps at SS with placement parasitics: its
registers are grouped by place (k-means), and each group gets a buffer of
the driver's size at its centre. On the ``abcd`` tree that split 110 nets
with 250 buffers and took the worst estimated edge from 138.8 ps to 39.9 ps.
The limit sits 20 ps under sign-off's, because the routed ``abcd`` tree read
up to 30 ps more than this estimate on some of those nets (132 ps routed
against 102 ps estimated).

A hold margin of 20 ps on the ``efgh`` placement (flow of 620ecc3, the
splitting and the new macro levels) took 15,039 hold buffers in the tree
stage and still left -22.3 ps on scan-shift paths between gated groups: the
chains cross from one gated group to another whose clock the balancing and
the splitting had delayed by up to 80 ps at FF. The margin went back to
10 ps, and the ECO on the routed database (``flow/eco.tcl``) repairs hold
with the routed parasitics.

One clock-tree walker
---------------------

The four breadth-first walks of the clock trees in the tree-stage hooks were
folded into ``leda::clock_walk`` (commit bcafdc3). The tree stage on the
``efgh`` placement (run ``walk``, 8 threads) printed the same figures as
``efgh``::

    leda: split 104 clock nets over 40 ps with 234 buffers; worst register clock slew 153.6 ps before, 39.9 ps after (placement parasitics)
    leda: 40 delay buffers in front of the clock gates
    leda: 1806 clock cells held in place
    [INFO RSZ-0032] Inserted 7097 hold buffers.
    worst slack max 21.06
    worst slack min 9.78

with the same SRAM clock levels, but 141 trunk nets under the double-spacing
rule against ``efgh``'s 80: the new ``clock_levels`` took a net that loads
only a dummy inverter (output open) for a trunk net. It now requires a
connected output, and its leaf and trunk lists on the ``efgh`` tree equal
those of the former walker, name for name and in order. Routing and
sign-off have not been run with the shared walker.

Against the plan's definition (runs ``tree1`` and ``tree2``)
------------------------------------------------------------

``scripts/clock_report.tcl`` now measures what the plan defines: skew and
insertion over the register clock pins of ``clk`` only, and each SRAM's
offset from the median register arrival against the designed value in the
specification. On the routed ``efgh`` block (SS, OpenRCX) it reads a
register insertion of 460.2 ps and a register skew of 102.3 ps, against
300 ps and 40 ps; every SRAM is within 2.5 ps of its designed offset.

Where the time goes, traced pin by pin on ``efgh``'s tree-stage database at
SS with the flow's M5 wire model (504.8 ps insertion, 107.3 ps skew there;
the clock report's placement estimate, with the kit's 51 ohm/um clock wire,
reads 604.7 and 177.7 ps): a register's clock path is 11.7 cells long on
average, about 30 ps each. Of the mean path, 35 ps is the pin and its wire,
68 ps two buffers that the tree builder's wire repair put on the 130 um from
the pin to its root, 69 ps the tree builder's own balancing buffers (2.0 a
path, up to 5), 163 ps the 4.4 tree levels, 65 ps the leaf buffers, 22 ps
the clock gate and 22 ps the BUFx2 stages. The tree builder clusters the 65
gates four at a time over up to 168 um and then delays the free registers'
tree by five BUFx24 to meet them. The skew comes mostly from inside the
groups: the grid-store assembly groups (128 flops over three channels,
124 um wide, one gate) spread 60 to 133 ps, the lane groups (420 to 727
flops over 90 to 180 um) 40 to 88 ps, and the free registers 93 ps.

Two trials replaced the tree builder on ``clk`` by a tree built in the hook
(each gate moved to the centre of its registers, BUFx12 leaves over at most
28 flops and 40 um, BUFx24 levels up to a hub fed by one spine buffer from
the north gap, every leaf balanced to the 98th percentile by BUFx2 stages
and resizing, and each SRAM fed by a BUFx12 at its pin from the latest trunk
net that reaches its designed offset). Tree stage only, on the ``efgh``
placement, 3 threads; the code is kept on the local branch
``trial/clock-tree2``, not in the flow:

.. list-table::
   :header-rows: 1

   * - Tree stage, SS
     - ``efgh``
     - ``tree1``
     - ``tree2``
   * - Register insertion / skew, M5 model (ps)
     - 504.8 / 107.3
     - 551.6 / 39.0
     - 517.0 / 30.7
   * - Register insertion / skew, clock report's placement estimate (ps)
     - 604.7 / 177.7
     - 664.0 / 104.2
     - 661.5 / 98.0
   * - SRAMs within 20 ps of the designed offset (placement estimate)
     - 4 of 7
     - 7 of 7
     - 5 of 7
   * - Hold buffers of the tree stage
     - 7,097
     - 8,191
     - 7,183
   * - Worst setup / hold after the stage (flow)
     - +21.06 / +9.78
     - +19.66 / +9.27
     - +20.60 / +9.79

Balancing leaf by leaf brings the skew under 40 ps on the flow's wire model,
but the insertion rose: one spine buffer drives 179 um to the hub, whose
input edge is 145 ps, and a gate whose registers spread over 180 um
(``lane[0].combine``, ``antenna0``) needs two more levels; balancing lifts
the early leaves to the latest. Neither trial was routed or signed off, and
neither meets the insertion target, so the flow keeps the ``efgh`` tree.
What the next attempt needs: an H-tree top with buffers at most 60 um apart
and no SRAM taps on the spine, the widely spread gates cloned by region so
that no gate reaches more than about 60 um (a netlist change), and
balancing to a lower percentile, judged with routed parasitics, since the
two wire models differ by about 140 ps of insertion.

Third attempt (run ``tree3``)
-----------------------------

A third structure, built in the tree-stage hook on the ``efgh`` placement
(3 threads, tree stage only; kept on the local branch ``trial/clock-tree2``,
commit c88f3f3, not in the flow):

- every clock gate cloned by region: its registers grouped by place into
  groups of at most 24 registers and 40 um, a clone of the gate at each
  group's centre on the gate's own CLK, ENA and SE nets, driving its
  registers with no leaf buffer (445 clones, 510 gated leaves); the 1,306
  registers on ``clk`` itself on 72 BUFx12f leaves;
- one depth to every leaf, built bottom-up by place: taps of at most 7
  leaf drivers within 60 um, levels of at most 5 loads above them;
- a spine of BUFx12f repeaters at most 60 um apart from a buffer at the
  clock pin, and the SRAMs on a branch of their own beside that buffer, so
  that no SRAM tap hangs on the spine;
- every tree cell SLVT, the gates ICGx8DC (about 26 ps at SS against 40 ps
  for ICGx5 at 23 fF, from the SS Liberty tables);
- early leaves delayed to the 90th percentile of the leaf arrivals rather
  than lifted to the latest.

Three runs: A as above, B with leaves of 32 registers and 45 um and the
95th percentile, C as A with delay stages never rounded up. Register
figures at SS from ``scripts/clock_report.tcl`` (placement estimate) and the
same script with the clock wires on the M5 model:

.. list-table::
   :header-rows: 1

   * - Tree stage, SS
     - ``efgh``
     - ``tree2``
     - ``tree3`` A
     - ``tree3`` B
     - ``tree3`` C
   * - Register insertion / skew, M5 model (ps)
     - 504.8 / 107.3
     - 517.0 / 30.7
     - 334.7 / 37.3
     - 337.6 / 31.2
     - 328.0 / 40.2
   * - Register insertion / skew, placement estimate (ps)
     - 604.7 / 177.7
     - 661.5 / 98.0
     - 390.3 / 52.0
     - 396.1 / 42.2
     - 388.7 / 57.7
   * - SRAMs within 20 ps (M5 model / placement estimate)
     - – / 4 of 7
     - 7 / 5 of 7
     - 7 / 2 of 7
     - 7 / 2 of 7
     - 7 / 2 of 7
   * - Hold buffers of the tree stage
     - 7,097
     - 7,183
     - 2,863
     - 3,021
     - 2,762
   * - Worst setup / hold after the stage (flow)
     - +21.06 / +9.78
     - +20.60 / +9.79
     - +21.16 / +9.90
     - +21.59 / +10.00
     - +20.78 / +9.90
   * - Register clock pins over 40 / 60 ps of slew, M5 model
     - not measured
     - not measured
     - 1,453 / 0
     - 6,328 / 543
     - 1,817 / 0

What limits the insertion, on run A's median register at SS (M5 model,
310.4 ps): the port pin 12.2 ps, the clock-pin buffer 20.9, two spine
repeaters 19.4 each with 6 ps of wire, the root 25.8 with 12.7 ps on its
75 um edges, level 3 30.6 with 22.1 ps on 81 um edges (78 ps edge rate),
levels 2 and 1 33.8 and 27.2, the tap 27.4 and the gate clone 30.1: nine
cells (235 ps), 64 ps of wire and 12 ps at the port. The farthest
registers stand about 346 um (Manhattan) from the clock pin on the north
edge, and even SLVT cells take 19 to 34 ps each at 0.63 V. Balancing only
delays leaves, so the insertion stays at the structure's own latest leaf
(323 to 338 ps before balancing). Dropping a level gave root edges of
141 um and 345 ps; the upper levels in BUFx24, or buffers at the middle of
their loads, were 10 to 20 ps worse. A top-down H-tree with edges of at
most 55 um was not tried.

Run A is the best of the three attempts and far ahead of the flow's tree
at this stage (insertion 335 against 505 ps, skew 37 against 107 ps, 2,863
against 7,097 hold buffers on the M5 model), but it misses 300 ps by about
35 ps on the M5 model and 90 ps on the placement estimate, its skew is
52 ps on the placement estimate, only 2 SRAMs sit within 20 ps of their
designed offsets on that estimate, 1,453 register pins read over 40 ps of
slew, and its 445 gate clones have not been through equivalence, scan
shift or the floorplan check. It was not routed, extracted or signed off,
and the flow keeps its tree. The next step is to route run A and read the
clock report with extracted parasitics.
