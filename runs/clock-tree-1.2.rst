Release 1.2 tree: attempts
==========================

Release 1.2 is to take the clock network's power at TT on the bench workload
back to release 1.0's 3.30 mW (sign-off's ``clock_power_mw``; 3.37 mW on the
ECO) while keeping release 1.1's tree targets: register skew at most 40 ps and
insertion at most 300 ps at SS, each SRAM within 20 ps of its designed offset,
clock-path slew at most 60 ps at every corner and mode, and at most 4,509
hold buffers. The plan is doc/plan.rst, Clocks and test, Release 1.2 tree;
the review of it is doc/design_review.rst, G1 to G13. This record gives each
attempt with the run that made its figures. Nothing here is signed off.

Where the power goes
--------------------

runs/power-split.rst splits sign-off's power of releases 1.0 and 1.1 by
part. Release 1.1's clock network (7.85 mW) is 6.46 mW of cells above the
gates and 1.38 mW of gates and clones, with nothing below the gates; release
1.0's (3.30 mW) is 2.16 mW above its 65 gates, 0.04 mW of gates and
1.09 mW below them. The gated registers are clocked in 10.0% of the cycles,
weighted by registers (``flow/gate_open.txt``). The structure therefore
moves the gates up, so that the cells below them toggle only while they are
open.

How an attempt is judged
------------------------

``make tree-trial TRIAL=<name>`` (``flow/tree_trial.tcl``) builds and
balances an attempt's ``clk`` tree on the placed database exactly as the
tree stage does, without the stage's timing repair, prints each level, the
insertion and skew at SS on the tree stage's M5 wire model, the SRAM
offsets and the worst clock-path edges, and runs ``make clock-power``
(``flow/clock_power.tcl``), OpenSTA's power at TT with each net below a
gate toggling at the gate's open fraction. On the tree stages of releases
1.0 and 1.1 that estimate reads 3.5% and 2.8% above sign-off's routed
figure, and on their routed blocks within 0.2% of it
(runs/clock-power-model.rst); the column "sign-off scale" below multiplies
by 0.97. The tree stage's hold repair is not part of a trial: its count of
hold buffers comes from full tree stages (``make cts``).

All trials ran on release 1.1's placed database (the variant ``tree12``,
whose synthesis, floorplan and placement are release 1.1's by the
Makefile's content stamps), with the settings files of ``flow/trials``.
Attempts A, B, B-lvt and C ran at commit 0edc875, attempt C's tree at
8b3e861 with the same tree files.

The attempts
------------

- **A** (``flow/trials/A.mk``): the gates at level 2 over gated subtrees of
  buffers, every gate ICGx8DC, every tree cell SLVT, no pads at or above
  the gates. The 65 gates become 99 gates and clones, against 562.
- **B** (``flow/trials/B.mk``, the settings of ``flow/config_gated.mk``):
  A, with the gates on loads of at most 12 fF ICGx5 (2.20 fF of clock input
  against 5.94 fF), the spine given an edge more while one is over its
  spacing, and the leaves and level 1 LVT. It answers design review G1 and
  G2 (A's gate inputs and root edges).
- **B-lvt** (``flow/trials/B-lvt.mk``): B with level 3 and the root LVT too.
- **C** (``flow/trials/C.mk``): B, and a gate whose nodes make one group at
  level 1 stands at level 1, so that fewer nodes reach level 3.

.. list-table:: Tree-stage trials (SS, M5 wire model; power at TT)
   :header-rows: 1

   * - Attempt
     - Level 2 / 3 / root drivers
     - Pads below / above the gates
     - Insertion, skew (ps)
     - Worst tree input edge (ps), inputs over 60 ps
     - Clock power, ungated + gated (mW)
     - Sign-off scale (mW)
   * - release 1.1
     - 30 / 11 / 5
     - none / 251
     - 268.5, 32.6 routed (release run)
     - 58.0 routed (release run)
     - 8.081 (tree stage)
     - 7.85 (sign-off)
   * - A
     - 108 / 36 / 14
     - 281 / 43
     - 296.6, 23.0
     - 102.6 at a gate's ``CLK``, 49
     - 3.178 + 1.282 = 4.461
     - 4.33
   * - B
     - 108 / 27 / 13
     - 283 / 61
     - 308.8, 24.2
     - 68.1 at a level 3 input, 7
     - 2.784 + 1.060 = 3.844
     - 3.73
   * - B-lvt
     - 108 / 27 / 13
     - 284 / 75
     - 322.6, 23.7
     - 69.6, 10
     - 2.732 + 1.059 = 3.791
     - 3.68
   * - C
     - 85 / 23 / 10
     - 347 / 80
     - 304.3, 22.3
     - 74.8 at a gate's ``CLK``, 14
     - 2.922 + 1.087 = 4.009
     - 3.89

Reading:

- Moving the gates up takes the clock network from 8.08 to 3.8 to 4.5 mW
  on the same estimate, but not to release 1.0's 3.30 mW. In B the cells
  that toggle every cycle draw 2.78 mW: the 91 leaves of the 1,306
  registers on ``clk`` itself 1.02 mW (0.50 mW of it those registers' clock
  pins and wires), level 3 and the root 0.76 mW, the free registers'
  levels 1 and 2 0.44 mW, the SRAM branch 0.23 mW, the pads in front of free
  registers and SRAMs 0.26 mW and the 99 gates 0.14 mW. The gated part is
  1.06 mW, close to release 1.0's 1.09 mW below its gates.
- A's gate inputs break the clock-path limit (design review G1): level 3's
  40 fF nets into 5.94 fF gate inputs read up to 102.6 ps. B's small gates
  and spine rule bring every edge but seven root edges of 78 to 90 um under
  60 ps on the model; release 1.1's root edges of 82 to 93 um read up to
  60.1 ps on the model and 55.3 ps routed (attempt B of
  runs/clock-tree-1.1.rst).
- B's LVT leaves and level 1 save 0.3 mW against the same tree in SLVT and
  add about 12 ps of insertion. B-lvt saves 0.05 mW more for 14 ps more and
  leaves 22.6 ps over 300 ps on the model; release 1.1's routed registers
  came 25 ps earlier than its model, which is no margin for the kit update.
- C gives fewer nodes to level 3 and the root but more pads and slower gate
  edges, and more power than B.
- A trial with pads also in front of the free registers' level 2 drivers
  (one line of ``flow/tree_post.tcl``, on B) read 3.819 mW against 3.844:
  not taken.

Hold buffers
------------

The tree stage's hold repair (full ``make cts`` of variant ``tree12``)
inserted 6,880 hold buffers for A (466fd73) and 5,466 for B (eb72bd9),
against 4,085 for release 1.1. In A they protect 3,278 ``SI`` pins, 349
``D`` pins and 817 other pins (release 1.1: 2,445, 278 and 502). A path
between registers of two gates now parts at level 3 or above, so the 5%
clock derate of each side covers about 130 ps more clock path (design
review G6). Attempt B-scan stitches each gate's flops together along the
scan chains (``LEDA_SCAN_BY_GATE``) so that most shift links stay inside
one gate's subtree; its tree stage is below.

