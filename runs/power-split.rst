Power split of releases 1.0 and 1.1
===================================

Release 1.1's designed clock tree (doc/plan.rst, Clocks and test, Release
1.1 tree) raised sign-off's power at TT on the bench's workload from
58.85 mW to 63.11 mW. This record splits both figures by part and gives the
open fraction of each of the 65 clock gates on the same workload. In short,
the whole rise is in the clock network, whose tree and 562 gate cells
toggle every cycle, while the gated registers are clocked in 10% of the
cycles on average.

Runs and commands
-----------------

Every power figure here is read from sign-off's own output in a run's build
folder (``power/instances.tsv``, ``report.json`` and
``activity/activity.tcl``) together with the final netlist of the same
build. No flow stage and no sign-off check was run again.

.. list-table::
   :header-rows: 1

   * - Release
     - Build
     - Sign-off output that was split
   * - 1.0
     - the release run of 95b5e44 (runs/release-1.0.rst)
     - ``build/signoff/release_leda_sic`` and ``release_leda_sic_eco``, the
       release bars judged at f463e8a, whose bench (19b05a7) has the idle
       windows and runs 38,453 ns; and ``build/signoff/leda_sic``, the run's
       own sign-off with the bench of 95b5e44 (37,723 ns)
   * - 1.1
     - the release run of bb780fb (runs/release-1.1.rst)
     - ``build/signoff/leda_sic`` and ``leda_sic_eco`` of its ``make
       signoff`` (38,453 ns); the release bars at dc35186 wrote the same power
       rows, byte for byte

Release 1.0 is compared through its release bars, because only they ran the
same bench as release 1.1. The scripts are those of this commit. In each
run's checkout, with the run's build folder as ``build/``::

    python3 scripts/power_split.py --signoff build/signoff/release_leda_sic \
        --netlist build/flow/results/asap7/leda_sic/base/6_final.v --tree builder
    python3 scripts/power_split.py --signoff build/signoff/leda_sic \
        --netlist build/flow/results/asap7/leda_sic/base/6_final.v --tree designed
    python3 scripts/power_split.py --signoff build/signoff/release_leda_sic_eco \
        --netlist build/eco/base/6_final.v --config signoff/leda_sic_eco.toml --tree builder

and the same for release 1.1's ECO block with ``--tree designed``. ``make
power-split`` runs the first form on this checkout's own ``make signoff``
output (``POWER_SIGNOFF``, ``POWER_NETLIST``, ``POWER_TREE`` select
another). Each run ended with a line like::

    PASS power_split: 31 parts add up to sign-off's 63.1112 mW and its clock network's 7.8541 mW within 0.01 mW

How the power is split
----------------------

The power rows of a block add up to less than sign-off's total (37.11 of
63.11 mW on release 1.1). Sign-off adds the configuration's
``power.macro_mw`` for each SRAM instance (5.0 mW for each 256x256, 3.0 for
the 256x128 and 1.5 for each 256x32, 26.0 mW for the seven), and leaves it
out of its internal, switching and leakage figures. The script adds it as a
part of its own.

The clock network is found by tracing the netlist from the ``clk`` and
``cfg_clk`` ports through buffers, inverters and clock gates to the
register and SRAM clock pins. On all five sign-off runs the traced cells add
up to sign-off's ``clock_power_mw`` to the last digit (7.854072 mW on
release 1.1, 3.300794 mW on release 1.0's release bars). Sign-off's output
thus shows that it counts as clock network every cell on a net of either
clock tree. A split by names alone misses two of them on release 1.0, the
repair buffers ``wire6815`` and ``wire6816`` (BUFx12f SLVT) on the ``clk``
trunk ahead of the tree (0.026 mW). The tree builder's load cells (``clkload*``), which drive nothing,
are on the trace as well. The names then only pick the part, and the trace
also tells whether a cell is above or below a gate. A traced cell that no
name rule of its tree takes, or a cell with a clock cell's name off the
trace, stops the script.

The registers (``SDF*``, ``DFF*``) make sign-off's ``sequential_power_mw``,
and the remaining parts its ``combinational_power_mw``. Each synthesized
cell ``_NNN_`` goes to a unit by the registers it feeds. The script walks
back from every endpoint (a register input other than its clock, an SRAM
input, a gate's ``ENA`` or ``SE``, an output port) through every cell that
is not a register, an SRAM or a clock cell, so buffers are walked through.
Each cell counts the endpoints of each unit that it reaches, and the unit
with the most takes it. A unit is the first part of the endpoint's instance name
(``u_datapath``, ``u_turbo_encoder`` and so on), and the output ports form
one of their own. On release 1.1, 372 of the 89,428 cells reach endpoints
of more than one unit, and 163 of those are ties, which go to the first
unit by name. Hold, port and repair buffers are parts by name. Fill, tap
and decap cells have power rows but no netlist entry, and draw no power at
TT.

The script fails when the parts do not add up, within 0.01 mW, to each of
sign-off's internal, switching, leakage and total power, or when the clock,
register, macro and remaining parts do not add up to sign-off's figure for
each. It also fails on a netlist instance without a power row, a power row
that is not in the netlist and an instance that no rule classifies. ``make
power-split-fails`` drops the row of the standard cell with the most power
and expects the failure. On release 1.1 it dropped ``clk_tree_l1_10``::

    FAIL power_split: 1 netlist instances have no power row, the first clk_tree_l1_10
    FAIL power_split: the parts' internal power 29.0744 mW does not add up to sign-off's internal_power_mw 29.0849 mW
    FAIL power_split: the parts' switching power 6.7650 mW does not add up to sign-off's switching_power_mw 6.7830 mW
    FAIL power_split: the parts' total power 63.0825 mW does not add up to sign-off's power_mw 63.1112 mW
    FAIL power_split: the clock network parts give 7.8254 mW, sign-off's clock_power_mw 7.8541 mW
    PASS power_split_fails: the check failed as it should

The two releases
----------------

Frozen blocks at TT on the same workload, total power in mW:

.. list-table::
   :header-rows: 1

   * - Part
     - 1.0 cells
     - 1.0 mW
     - 1.1 cells
     - 1.1 mW
     - Change
   * - SRAMs, Liberty
     - 7
     - 19.774
     - 7
     - 19.777
     - +0.003
   * - SRAMs, ``power.macro_mw``
     -
     - 26.000
     -
     - 26.000
     -
   * - Clock cells above the gates
     - 257
     - 2.159
     - 551
     - 6.458
     - +4.299
   * - Clock gates (and clones in 1.1)
     - 65
     - 0.036
     - 562
     - 1.381
     - +1.345
   * - Clock cells below the gates
     - 1,483
     - 1.091
     - 0
     - 0
     - -1.091
   * - ``cfg_clk`` tree
     - 15
     - 0.015
     - 15
     - 0.015
     - 0
   * - **Clock network** (sign-off's ``clock_power_mw``)
     - 1,820
     - 3.301
     - 1,128
     - 7.854
     - +4.553
   * - Registers (``sequential_power_mw``)
     - 10,560
     - 4.038
     - 10,560
     - 4.048
     - +0.010
   * - Logic of ``u_datapath``
     - 78,685
     - 3.938
     - 78,706
     - 3.939
     - +0.001
   * - Logic of ``u_turbo_encoder``
     - 2,405
     - 0.353
     - 2,405
     - 0.353
     - -0.001
   * - Logic of ``u_grid_store``
     - 1,725
     - 0.080
     - 1,704
     - 0.079
     - -0.001
   * - Logic of ``u_cb_readout``
     - 2,553
     - 0.040
     - 2,553
     - 0.040
     - 0
   * - Logic of ``u_sequencer``, ``u_reg_file``, ``u_reg_port``, the reset
       synchronizers and the output ports
     - 4,060
     - 0.019
     - 4,060
     - 0.019
     - 0
   * - Hold buffers (``hold*``)
     - 15,133
     - 0.588
     - 4,372
     - 0.258
     - -0.330
   * - Port hold buffers (``leda_port_hold_*``)
     - 0
     - 0
     - 137
     - 0.015
     - +0.015
   * - Repair buffers (``place*``, ``fanout*``, ``load_slew*``, ``wire*``,
       ``rebuffer*``, ``split*``)
     - 3,418
     - 0.636
     - 3,554
     - 0.643
     - +0.007
   * - Port buffers (``input*``, ``output*``, ``scan_*_buffer``)
     - 498
     - 0.086
     - 498
     - 0.087
     - +0.001
   * - Fill, tap and decap cells
     - 163,056
     - 0
     - 162,599
     - 0
     - 0
   * - **Total** (sign-off's ``power_mw``)
     -
     - 58.852
     -
     - 63.111
     - +4.259

Release 1.0's own sign-off at 95b5e44 (bench without idle windows,
37,723 ns) splits into the same parts: 59.001 mW, the clock network
3.320 mW, of which 1.110 mW below the gates, registers 4.080 mW and
combinational logic 4.511 mW.

The clock network of release 1.1, in mW:

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
   * - Level 1 (``clk_tree_l1_*``)
     - 146
     - 1.213
     - 1.699
     - 0.007
     - 2.919
   * - Balancing pads (``clk_pad_*``; 4 of them on the SRAM branch)
     - 251
     - 0.868
     - 0.593
     - 0.005
     - 1.466
   * - Gate clones (``*.icg_clone<k>``, ICGx8DC)
     - 497
     - 0.904
     - 0.300
     - 0.045
     - 1.249
   * - Leaf buffers of the registers on ``clk`` (``clk_leaf_*``)
     - 91
     - 0.646
     - 0.484
     - 0.004
     - 1.134
   * - Level 2 (``clk_tree_l2_*``)
     - 30
     - 0.226
     - 0.210
     - 0.001
     - 0.438
   * - SRAM branch (``clk_sram*``)
     - 15
     - 0.092
     - 0.123
     - 0.001
     - 0.215
   * - Level 3 (``clk_tree_l3_*``)
     - 11
     - 0.094
     - 0.073
     - 0.001
     - 0.167
   * - Gates (``*.icg``, ICGx8DC)
     - 65
     - 0.103
     - 0.023
     - 0.006
     - 0.132
   * - Root (``clk_tree_l4_*``, driven by the spine)
     - 5
     - 0.046
     - 0.036
     - 0.000
     - 0.083
   * - Spine repeater (``clk_spine_*``)
     - 1
     - 0.011
     - 0.009
     - 0.000
     - 0.020
   * - Pin buffer (``clk_pin_buffer``)
     - 1
     - 0.010
     - 0.006
     - 0.000
     - 0.016
   * - ``cfg_clk`` tree (``clkbuf_*``, ``clkload*``)
     - 15
     - 0.011
     - 0.005
     - 0.000
     - 0.015
   * - Total
     - 1,128
     - 4.224
     - 3.561
     - 0.069
     - 7.854

The clock network of release 1.0, in mW (above: toggles with ``clk``;
below: toggles only while its gate is open):

.. list-table::
   :header-rows: 1

   * - Part
     - Above: cells
     - Above: mW
     - Below: cells
     - Below: mW
   * - Leaf buffers (``clkbuf_leaf_*``)
     - 87
     - 0.909
     - 276
     - 0.340
   * - Other tree buffers (``clkbuf_*``)
     - 19
     - 0.310
     - 573
     - 0.582
   * - Tree builder's delay buffers ahead of gates (``delaybuf_*``)
     - 28
     - 0.411
     -
     -
   * - SRAM taps (``clkbuf_macro*``)
     - 14
     - 0.229
     -
     -
   * - Load cells (``clkload*``)
     - 59
     - 0.122
     - 408
     - 0.059
   * - Balancing delays (``clkdelay_*``)
     - 40
     - 0.081
     -
     -
   * - Slew buffers (``clkslew_*``)
     - 8
     - 0.071
     - 226
     - 0.110
   * - Repair buffers on the trunk (``wire*``)
     - 2
     - 0.026
     -
     -
   * - Total
     - 257
     - 2.159
     - 1,483
     - 1.091

and its 65 ICGx2 gates 0.036 mW and the ``cfg_clk`` tree 0.015 mW.

Leakage by threshold voltage, in mW (cell suffix; fill and tap cells
counted, no RVT cell in either block):

.. list-table::
   :header-rows: 1

   * - Vt
     - 1.0 cells
     - 1.0 mW
     - 1.1 cells
     - 1.1 mW
   * - LVT (``_L``)
     - 249,547
     - 0.129
     - 235,130
     - 0.109
   * - SLVT (``_SL``)
     - 34,366
     - 0.165
     - 37,146
     - 0.232
   * - SRAMs
     - 7
     - 0.902
     - 7
     - 0.902
   * - Total
     - 283,920
     - 1.196
     - 272,283
     - 1.243

The kit-update ECO blocks, from their release bars (``--config
signoff/leda_sic_eco.toml``), in mW:

.. list-table::
   :header-rows: 1

   * - Part
     - 1.0 ECO
     - 1.1 ECO
   * - Clock network (above the gates; gates; below)
     - 3.374 (2.210; 0.036; 1.113)
     - 7.942 (6.529; 1.398; 0)
   * - Registers
     - 4.059
     - 4.068
   * - Logic (``u_datapath``)
     - 4.494 (3.992)
     - 4.493 (3.993)
   * - Buffers (hold buffers)
     - 1.352 (0.596)
     - 1.049 (0.270)
   * - SRAMs
     - 45.776
     - 45.779
   * - Total
     - 59.055
     - 63.331

The ECO adds 0.20 mW to release 1.0 and 0.22 mW to release 1.1, over a
third of it in the clock network (+0.074 and +0.088 mW), since the updated
kit's wire capacitance also loads the clock nets. Its AO221 replacements and their
inverters (``*_kit_inv``) are counted with the logic of their unit.

Clock gate open fractions
-------------------------

``scripts/gate_open.py`` counts, for each of the 65 clock gates, the edges
at its ``CLK`` and ``GCLK`` pins over the bench's run ``+test=workload``,
which is the run that sign-off's power check simulates. It builds the RTL
bench with the project's idle watchers (``tests/gate_idle_watch.sv``, as
``make check-gate-idle`` does), which now also count both edges at every
gate and print them at the end of a run given ``+gate_open``. The open
fraction is the gate's ``GCLK`` edges over its ``CLK`` edges (38,453 in the
run). The register count of each gate is the number of register bits behind
it in the RTL as Yosys elaborates it (``proc``, ``flatten``, ``memory``,
``opt``), 9,176 in all. The synthesized netlist of release 1.1 has 9,170,
the same counts for 64 gates, and 727 rather than 733 behind
``u_datapath.lane[0].demap``.

``make gate-open`` writes ``flow/gate_open.txt``. ``make check-gate-open``
writes it again and fails if it differs from the committed table (it needs
only the repository and takes about a minute), and ``make
check-gate-open-fails`` shows that failure on a copy with one fraction
changed. The table, with gates of equal fraction grouped:

.. list-table::
   :header-rows: 1

   * - Gates
     - Count
     - Open fraction
     - Open cycles of 38,453
     - Registers each
   * - ``u_turbo_encoder.writer.gate_high01``, ``gate_high2``,
       ``gate_low01``, ``gate_low2``
     - 4
     - 0.402621, 0.402751, 0.402101, 0.402101
     - 15,482, 15,487, 15,462, 15,462
     - 192, 64, 192, 64
   * - ``u_grid_store.stream[0..1].u_port_gate``
     - 2
     - 0.152316
     - 5,857
     - 129
   * - ``u_datapath.lane[0..1].demap.gate``
     - 2
     - 0.136582
     - 5,252
     - 733, 720
   * - ``u_datapath.lane[0..1].antenna0..1.gate``
     - 4
     - 0.136192
     - 5,237
     - 420 to 429
   * - ``u_datapath.lane[0..1].combine.gate``
     - 2
     - 0.135932
     - 5,227
     - 543, 541
   * - ``u_sequencer.u_port_gate``
     - 1
     - 0.116818
     - 4,492
     - 65
   * - ``u_grid_store.one_word.u_buffer_gate``
     - 1
     - 0.036070
     - 1,387
     - 1,024
   * - ``u_grid_store.stream[0..1].position[0..3].u_assembly_gate``
     - 8
     - 0.035940
     - 1,382
     - 128
   * - ``u_datapath.packer.storage[0..4].gate``
     - 5
     - 0.011547
     - 444
     - 73
   * - ``u_datapath.packer.storage[5..14].gate``
     - 10
     - 0.011521
     - 443
     - 73
   * - ``u_sequencer.u_first_gate``, ``u_second_gate``
     - 2
     - 0.002783
     - 107
     - 62, 104
   * - ``u_reg_file.carrier[0..2]``: ``u_active_gate``,
       ``u_stage_amp_gate``, ``u_stage_mod_gate``
     - 9
     - 0.002679
     - 103
     - 54, 32, 14
   * - ``u_reg_file.carrier[3..7]``: the same three gates
     - 15
     - 0.002653
     - 102
     - 54, 32, 14

Weighted by their registers, the gated registers are clocked in 10.0% of
the cycles. 50 of the 65 gates are open in under 4% of the cycles. The
names above leave out each gate cell's own name, ``icg``.

The table was checked against sign-off's activity files with ``python3
scripts/gate_open.py --activity FILE`` (``make gate-open-activity``), which
takes each gate's ``GCLK`` toggle rate over that of ``clk`` (for example
``u_datapath.lane[0].antenna0.gate.icg.GCLK`` 2.72382e+08 against ``clk``
1.99998e+09, 0.136192) and fails on a difference over 1e-5, or on a clone
that differs from its gate:

.. list-table::
   :header-rows: 1

   * - Activity file
     - GCLK pins
     - Largest difference
   * - Release 1.1, frozen block
     - 562
     - +5.3e-7 at ``u_turbo_encoder.writer.gate_high2`` (0.4027515
       against 0.402751)
   * - Release 1.1, ECO block
     - 562
     - +5.3e-7, the same gate
   * - Release 1.0, release bars
     - 65
     - +5.3e-7, the same gate
   * - Release 1.0, its own sign-off at 95b5e44 (older bench)
     - 65
     - +0.0078 at the same gate (0.410546), so the check fails

On the same workload the two sources agree within the six digits that the
activity file prints, and every clone toggles exactly as its gate. The bench
of 95b5e44 has no idle windows, so the same active cycles make a larger
share of its shorter run. ``make gate-open-activity-fails`` doubles the
first gate's rate in a copy of the file and sees the check fail.

Where the rise comes from
-------------------------

Sign-off's total rose by 4.26 mW. The clock network rose by 4.55 mW and the
hold buffers fell by 0.33 mW (15,133 to 4,372), and every other part
changed by less than 0.02 mW. The logic, the registers and the SRAMs draw
nearly the same power in both releases, as they should with the same
function and activity.

Within the clock network:

- The cells above the gates toggle every cycle in both releases. In release
  1.0 they were 257 cells and 2.16 mW, most of it the 87 leaf buffers of
  the registers on ``clk`` itself (0.91 mW) and the delay buffers ahead of
  the gates (0.41 mW). In release 1.1 they are 551 cells and 6.46 mW:
  level 1 (2.92 mW), which with the pads below it drives the clock inputs
  of the 562 gates and clones and of the 91 leaf buffers, the 251 balancing
  pads (1.47 mW) and the leaf buffers (1.13 mW).
- Release 1.0 had 1,483 cells and 1.09 mW below its gates, which toggle
  only while a gate is open. Release 1.1 has none, because its gates and
  clones drive the registers directly.
- The 562 ICGx8DC SLVT gates and clones take 1.38 mW against 0.04 mW for
  release 1.0's 65 ICGx2 LVT. Their clock input toggles every cycle, so a
  closed ICGx8DC still takes about 1.2 uW of internal power at TT (the 79
  gates and clones open in under 0.3% of cycles: 1.19 uW each), against
  0.37 uW for ICGx2 at the same open fraction.
- The SLVT tree also raises the clock network's leakage from 0.012 to
  0.069 mW.

So the rise is the price of the equal-depth tree toggling every cycle above
562 gate cells, while the registers behind them are clocked in 10% of the
cycles.

What was not done
-----------------

- The split uses sign-off's power rows as they are, from a zero-delay
  netlist simulation, so glitch power is not in any part (sign-off's own
  note).
- The unit of a logic cell is its majority by endpoint count, not by the
  power each endpoint draws through it.
- The split does not tell how much of the power above the gates a gate
  higher in the tree would stop, because it does not trace which tree cells
  serve only one gate's registers.
- The register counts come from the elaborated RTL, not from a netlist.
