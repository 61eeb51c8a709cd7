Leda-SIC specification
======================

Leda-SIC is the superposition cancellation engine of a handset LTE modem. In a
multi-user superposition (MUST) allocation the near user must remove the far
user's signal before it can demap its own layer. The engine rebuilds the far
user's QPSK symbols from the far user's decoded code block, subtracts them
through the channel on both receive antennas, combines the residual and demaps
the near user's layer into 6-bit LLRs. The decoders on both sides are outside
the block.

The block is one flat level, ``leda_sic``, closed on ASAP7 at 1.0 GHz with seven
SRAM macros. This document is the specification that the RTL, the reference
model (``model/``) and the testbench (``tb/``) are written against. The port
and register behaviour that a user sees is restated, fully enough to verify
from, in the interface guide (``doc/interface.rst``).


Normal operation
----------------

An allocation is up to 2,048 resource elements (REs) of one component carrier.
It carries one far-user code block of K bits (40 to 6,144) and one near-user
layer. The far user is always QPSK. The near user is QPSK, 16QAM or 64QAM.

Each allocation passes through three phases.

1. Load. Grid and channel beats fill the grid store. The descriptor and the
   code-block bits fill both code-block SRAMs. The two loads are independent.
2. Encode. Once the code block is complete and ``rm_buffer`` is free, the turbo
   encoder runs at one bit per cycle for K + 3 cycles. The three
   sub-block-interleaved streams are written into ``rm_buffer``.
3. Cancel. The circular-buffer readout starts at k0 of the descriptor's
   redundancy version, skips dummy bits and wraps at Ncb. The bits are
   scrambled and mapped to one far QPSK symbol per RE. LANES REs per cycle pass
   through regeneration, subtraction, combining and demapping, and the packer
   emits 72-bit LLR beats.

Phases of successive allocations overlap. The next code block loads during the
current cancel phase, and the next grid loads during the next encode phase.
The ``dec`` beat that carries ``dec_last`` is held (``dec_ready`` low) until the
current allocation's readout has issued its final ``rm_buffer`` read, so that no
stall of the current allocation can delay the next encode once its last
code-block bit is accepted.

In steady state an allocation takes K + 3 + N_RE / LANES cycles plus the phase
changes, where the readout keeps up with the lanes (Rate matching). At K =
6,144, N_RE = 2,048 and LANES = 2 that is about 7,200 cycles.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

The testbench prints two figures, and the sign-off limits hold both.

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured in
     - Bound
   * - ``alloc_cycles``
     - run ``+test=workload``: back-to-back allocations of 2,048 REs,
       K = 6,144, 64QAM near, every input valid and ``llr_ready`` high; the
       mean number of cycles between the last LLR beats of successive
       allocations
     - at most 7,300
   * - ``far_to_llr_cycles``
     - every run; for each allocation whose grid and channel packets were
       complete when its encode phase ended, and with ``llr_ready`` high from
       then on, the cycles from the accepted ``dec`` beat with ``dec_last`` to
       the allocation's first ``llr_valid``; each run prints its largest value
       once, at its end (the bench does not leave out allocations that met
       ``llr_ready`` low, which can only raise its figure)
     - at most 6,200

The latency budget below leaves 53 cycles beyond the 6,147 encode cycles at
K = 6,144. Each unit's depth is counted from the edge at which its first input
is registered to the edge at which its first output is registered. The
measured column comes from each unit's own testbench, and the total from the
``workload`` bench run.

.. list-table::
   :header-rows: 1

   * - Step
     - Budget (cycles)
     - Measured (cycles)
   * - last code-block beat from the port register into both code-block SRAMs
     - 3
     - 3
   * - encoder start, first QPP address and first code-block read
     - 3
     - 3
   * - turbo encoding of K + 4 positions, the tail one per cycle
     - 6,147
     - 6,148
   * - final sub-block writer flush into ``rm_buffer``
     - 4
     - 3
   * - readout start: first ``rm_buffer`` read, bit extraction, scrambling
     - 6
     - 5
   * - issue, far mapper and cancellation lanes
     - 6
     - 4
   * - combiner
     - 5
     - 3
   * - near demapper
     - 7
     - 7
   * - packer, output FIFO and output register
     - 3
     - 2
   * - total, accepted ``dec_last`` to first ``llr_valid``
     - 6,184
     - 6,176

The ports, packet formats and registers are specified in the interface guide.


Processing
----------

The arithmetic below is exact, in integers. ``>>>`` is an arithmetic shift to the
right, which rounds toward minus infinity. sat16 clamps to -32,768 to 32,767.

Turbo encoding
~~~~~~~~~~~~~~

The code block c_0 to c_(K-1) is turbo encoded as in 3GPP TS 36.212,
Section 5.1.3.2, with no filler bits. The interleaver is the QPP of the
descriptor, Π(i) = (f1 i + f2 i²) mod K. The hardware computes it by the
recursion Π(0) = 0, g(0) = (f1 + f2) mod K, Π(i+1) = (Π(i) + g(i)) mod K and
g(i+1) = (g(i) + 2 f2) mod K. Each addition adds two operands below K and
subtracts K where the sum reaches K, so both f1 + f2 and 2 f2 are reduced
modulo K when the descriptor is accepted. Otherwise K = 56, f1 = 19, f2 = 42
fails: with neither reduced Π(3) = 99, and with only f1 + f2 reduced
Π(4) = 76.

Each stream d0 (systematic), d1 and d2 (parity) has D = K + 4 bits, the last
four from the trellis termination of both constituent encoders.

Rate matching
~~~~~~~~~~~~~

Each stream passes the sub-block interleaver of Section 5.1.4.1.1, with 32
columns, R = ceil(D / 32) rows, Kpi = 32 R and ND = Kpi - D dummy bits at the
front. The circular buffer w has Kw = 3 Kpi bits: w_k = v0_k for k below Kpi,
then w_(Kpi+2k) = v1_k and w_(Kpi+2k+1) = v2_k.

The readout gives E = 2 N_RE bits. It starts at k0 = R (2 ceil(Ncb / (8 R)) rv + 2),
takes w at positions (k0 + j) mod Ncb for j = 0, 1, 2, ..., and skips dummy
bits. With Ncb from Kpi to Kw, k0 is always below Ncb.

One cycle of the readout consumes 2 LANES bits of w. A word of ``rm_buffer``
holds 8 rows of 16 columns of v0, or 4 rows of 16 columns of both v1 and v2, so
a read down a column gives up to 8 bits. The readout spends a cycle on each word
of a column, and a column of v0 holds only R bits, fewer where dummy bits are
skipped. It keeps up with the lanes (within 1%) where the words of v0 carry on
average at least 2 LANES bits of w: at LANES = 2 for K of 128 and above, at
LANES = 3 for K of 192 to 248, 376 to 504 and 576 and above. Smaller code blocks
run at down to about 0.69 REs per cycle, at K = 40 (runs/readout-rate.rst). The
stream d2 is stored shifted by one position, because v2_k is the bit after the
one in v1_k's place. The exact layout is in the memory layout section below.

Scrambling and far mapping
~~~~~~~~~~~~~~~~~~~~~~~~~~

The readout bits e_i are scrambled with the Gold sequence of Section 7.2 of
3GPP TS 36.211, c(n) = (x1(n + 1600) + x2(n + 1600)) mod 2, with x2 started
from ``c_init``. The scrambled bits are f_i = e_i xor c(i). RE i takes the far
bits (f_I, f_Q) = (f_2i, f_(2i+1)), and its far symbol signs are s_I = 1 - 2 f_I
and s_Q = 1 - 2 f_Q, as in the QPSK table of Section 7.1.2.

Cancellation lanes
~~~~~~~~~~~~~~~~~~

For each RE and antenna a, with y = (y_I, y_Q) and h = (h_I, h_Q) from the grid
store:

.. code-block:: text

   u   = s_I h_I - s_Q h_Q                  18 bits signed
   v   = s_I h_Q + s_Q h_I                  18 bits signed
   p_I = (a_f u) >>> 15                     19 bits signed
   p_Q = (a_f v) >>> 15
   r_I = sat16(y_I - p_I)
   r_Q = sat16(y_Q - p_Q)

Combiner
~~~~~~~~

.. code-block:: text

   z_I = (sum over a of h_I r_I + h_Q r_Q) >>> 16      18 bits signed
   z_Q = (sum over a of h_I r_Q - h_Q r_I) >>> 16      18 bits signed
   E   = (sum over a of h_I h_I + h_Q h_Q) >>> 16      17 bits unsigned

Near demapper
~~~~~~~~~~~~~

The unit level is D = (E a_n) >>> 15 (17 bits unsigned). For each dimension
x (I, then Q) the simplified max-log LLRs of the legacy LTE labelling are:

.. list-table::
   :header-rows: 1

   * - Modulation
     - Bits of dimension I
     - LLRs
   * - QPSK
     - b0
     - L0 = z_x
   * - 16QAM
     - b0, b2
     - L0 = z_x, L1 = 2D - abs(z_x)
   * - 64QAM
     - b0, b2, b4
     - L0 = z_x, L1 = 4D - abs(z_x), L2 = 2D - abs(abs(z_x) - 4D)

Dimension Q gives b1, b3 and b5 alike. A positive LLR favours a zero bit.

The composite constellation of far and near symbols carries the legacy QAM
labelling of the next larger modulation, with the far bit of each dimension as
its sign bit. Working through the legacy tables of 3GPP TS 36.211,
Section 7.1, the near symbol is then the legacy symbol of the near bits with its
sign inverted where the far bit of that dimension is 0. The near demapper
therefore negates L0 of a dimension whose far bit f is 0. The amplitude bits
are unaffected, because they depend only on the magnitude.

Each LLR is scaled, rounded and saturated by the uniform quantizer of
Kondoz, Digital Speech Coding for Low Bit Rate Communication Systems,
Section 3.3.2 Uniform Quantizer, with 2^6 levels of one step each:

.. code-block:: text

   q = clamp((L m + 2^(s+3)) >>> (s + 4), -32, 31)

where m and s are the LLR scale and shift of the allocation's configuration
set, and q is written as a 6-bit two's-complement word. The levels are the
step 2^(s+4) / m times -32 to 31, one of them zero (a mid-tread quantizer).


Sequencing
----------

At most two allocations are in the engine at once: one in its encode or
cancel phase and the next in its load phase. ``alloc_sequencer`` keeps each
one's descriptor and configuration set from the acceptance of its second
descriptor beat until its final LLR beat.

The grid store holds one allocation's grid and channel packets. It may take the
first beat of each next packet once the current packet has ended, and accepts
the rest once the current allocation has issued all its REs and both of its
packets have ended. RE i of the cancel phase is issued only when the grid and
channel words holding RE i have been written, or when the packet has ended
early, so a late grid stalls the engine and never corrupts it.

Back-pressure from ``llr_ready`` never reaches the lanes as a flop enable. The
sequencer issues a group of LANES REs only when the packer's credit counter
shows room for the group's LANES x Q LLRs in the output FIFO. An allocation's
final group also takes the credits of its beat's zero padding, and every beat
returns 12 credits when it leaves the output register, so the counter never
drifts. The real REs of a group are always its lowest lanes.

A group takes its credits at the edge after issue and returns them when its
beat leaves the output register 16 edges later. At LANES = 2 and 64QAM, 15
groups (180 LLRs) are then in flight and the next issue needs 12 more, so the
counter holds 192 credits: 15 FIFO entries and the output register. In
general the FIFO has 14 + ceil(6 LANES / 12) entries. The credits therefore
never hold back the issue at LANES = 2 while ``llr_ready`` stays high, and the
engine runs at full rate where the readout keeps up (Rate matching). At
LANES = 3 and 64QAM a group carries 18 LLRs against the 12 of one beat, and the
credits then throttle the issue to two groups in three cycles.

The sequencer changes the datapath's configuration, and issues the next
allocation's first group, only once the datapath pipeline is empty.

The outcome of every malformed input is specified in the interface guide.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
   * - ``clk``
     - clk
     - 1.0 ns
     - 10 ns
   * - ``cfg_clk``
     - cfg_clk
     - 10 ns, asynchronous to clk
     - 10 ns

In ``shift``, ``scan_en`` is 1 by case analysis and both clocks run at 100 MHz.
Capture uses the functional paths and is timed by ``func``.

Both resets are asynchronous at their pins, pass a two-flop ``sync_cell`` in their
own domain and act synchronously, because the ASAP7 scan flops have no
asynchronous reset. Only control state is reset. Datapath registers carry no
reset and are qualified by valid bits. The synchronized reset forces every
``clock_gate`` enable, so that a register behind a closed gate still sees the
reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Reason
   * - ``rst_n``
     - 40 ns (four ``cfg_clk`` periods)
     - the two-flop synchronizer and one gated edge take 3 ns; the rest lets an
       acknowledge that the register port has already synchronized drain
       before the core can load the read-data register again
   * - ``cfg_rst_n``
     - 30 ns (three ``cfg_clk`` periods)
     - the two-flop synchronizer and one edge

The outcome of each reset at the ports is in the interface guide. Inside the
block, a core reset also clears the register file's acknowledge and keeps the
core's read-data register unchanged. A request level that is still high when
the core leaves reset is acknowledged without performing a write, and the core
takes a request as new only after it has seen the level low.

The only clock-domain crossings are in the register port. The request level,
registered on ``cfg_clk``, is synchronized into ``clk``, and the core's
acknowledge level back into ``cfg_clk``. The address, write data and read data
are held by the handshake and sampled only behind the synchronized level, so
they form a qualified crossing. Each crossing has a maximum delay of one core
period, 1.0 ns, without clock latency, and no hold check.


Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Modules (one per file)
     - Macros
   * - Register port
     - ``reg_port`` (cfg_clk side), ``reg_file`` (configuration sets, status)
     -
   * - Grid store
     - ``grid_store``
     - ``grid_y0``, ``grid_y1``, ``grid_h0``, ``grid_h1`` (fakeram7_256x256)
   * - Re-encoder
     - ``cb_store``, ``qpp_address``, ``turbo_encoder``, ``subblock_writer``
     - ``cb_nat``, ``cb_int`` (fakeram7_256x32), ``rm_buffer`` (fakeram_256x128)
   * - Composite remap
     - ``cb_readout``, ``gold_sequence``, ``far_mapper``
     -
   * - Cancellation lanes
     - ``cancel_lane`` (one per lane and antenna), ``combiner`` (one per lane)
     -
   * - Near demapper
     - ``near_demapper`` (one per lane), ``llr_packer``
     -
   * - Sequencer
     - ``alloc_sequencer``
     -
   * - Wrappers
     - ``sram_256x256``, ``sram_256x128``, ``sram_256x32``, ``clock_gate``,
       ``sync_cell``
     -

LANES is a parameter of ``leda_sic`` with legal values 2 and 3. One lane cannot
meet the throughput bound (6,147 + 2,048 = 8,195 cycles).

Size
~~~~

At LANES = 2 the block synthesizes to 104,138 cells, which are 104,131
standard cells and the seven macros. This is the flat synthesis of the frozen
RTL (commit ca6288d) in the ``efgh`` run. The planned size is therefore about
105,000 synthesized cells. The statement of work (Leda-SIC requirements,
opening paragraph) estimates about 50,000 placed cells and calls its cell
counts estimates, and that figure is quoted here as its estimate. The
count is that of the full function at the smallest legal LANES. No function
is cut and no logic is added to change it.

The table below splits the block by unit. Its cells come from a second
synthesis of the same RTL that keeps every module, the ``units`` run, made with
the synthesis settings of ``flow/config.mk`` at commit 9970e7e plus
``SYNTH_HIERARCHICAL = 1`` and ``SYNTH_MINIMUM_KEEP_SIZE = 0``. Each module is
counted in the unit that the table above gives it. The wrappers and the glue
logic of ``leda_sic`` and ``cancel_datapath`` form a row of their own. The
planned cells are the plan's estimates at LANES = 2. The flops are counted in
both runs, those of the flat ``efgh`` netlist by their instance names.

.. list-table::
   :header-rows: 1

   * - Unit
     - Modules (cells over all instances)
     - Planned cells
     - Measured cells
     - Flops
     - Flops, flat
   * - Register port
     - ``reg_port`` (399), ``reg_file`` (4,578)
     - 2,000
     - 4,977
     - 1,080
     - 1,080
   * - Grid store
     - ``grid_store`` (5,801)
     - 4,000
     - 5,801
     - 2,387
     - 2,387
   * - Re-encoder
     - ``cb_store`` (358), ``qpp_address`` (969), ``turbo_encoder`` (462), ``subblock_writer`` (1,963)
     - 4,000
     - 3,752
     - 737
     - 737
   * - Composite remap
     - ``cb_readout`` (2,901), ``gold_sequence`` (519), ``far_mapper`` (10)
     - 2,500
     - 3,430
     - 425
     - 423
   * - Cancellation lanes
     - ``cancel_lane`` x 4 (32,384), ``combiner`` x 2 (45,798)
     - 20,000
     - 78,182
     - 2,822
     - 2,791
   * - Near demapper
     - ``near_demapper`` x 2 (22,246), ``llr_packer`` (5,968)
     - 9,000
     - 28,214
     - 2,726
     - 2,719
   * - Sequencer
     - ``alloc_sequencer`` (1,868)
     - 1,500
     - 1,868
     - 415
     - 415
   * - Wrappers and top level
     - ``sram_256x256`` x 4 (0), ``sram_256x128`` (0), ``sram_256x32`` x 2 (0), ``clock_gate`` x 65 (260), ``sync_cell`` x 4 (16), ``cancel_datapath`` (10), ``leda_sic`` (12)
     -
     - 298
     - 8
     - 8
   * - Total
     - 7 macros, not counted
     - 43,000
     - 126,522
     - 10,600
     - 10,560

The units add up to 126,522 standard cells, 22,391 more than the flat block.
Both runs read the same elaborated design (their canonical RTLIL files are
identical) and call ABC with the same command, and their registers agree:
10,600 flops against 10,560, and at most 31 apart in any unit. The
difference is combinational logic (115,857 cells against 93,506, with clock
gates and flops left out). ABC maps each kept module apart and recovers area
only down to the slowest path of that module. In the flat block the slowest
path of the whole netlist, in ABC's own delay model, bounds the area recovery
of every path, so the arithmetic is mapped with far more slack. Trial
mappings outside the flow show the effect. One ``combiner`` alone maps to
22,934 cells with the flow's ABC script, and to 16,611 with a delay target of
5,811 ps, which is the depth that ABC reports for the flattened datapath. The
datapath (``cancel_datapath``) flattened alone maps to 89,132 cells against
106,508 as kept modules. The flat count of 104,138 is the block's size. The
unit rows show how it divides, and they overstate the cancellation lanes and
the near demapper the most.

You can remake the table from a checkout of the frozen RTL.
``DONT_USE_CELLS`` is the Makefile's list for synthesis, and the ``efgh``
netlist comes from ``make FLOW_VARIANT=efgh synth``.

.. code-block:: text

   make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$PWD/build/h_units \
     FLOW_VARIANT=units NUM_CORES=1 SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 \
     DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R SDF*' \
     do-yosys-canonicalize do-yosys
   python3 scripts/unit_cells.py --rst \
     --flat build/flow/results/asap7/leda_sic/efgh/1_2_yosys.v \
     build/h_units/reports/asap7/leda_sic/units/synth_stat.txt

The script stops with an error on a report line that it cannot read, on a
module that belongs to no unit, and when the modules do not add up to the
report's total.

Memory layout
~~~~~~~~~~~~~

The macros have no write mask, so every write is a whole word assembled in
flops. Read data is captured only in the cycle after an enabled read.

.. list-table::
   :header-rows: 1

   * - Instance
     - Contents
   * - ``grid_y0``, ``grid_y1``
     - received REs of antenna 0 and 1; word w holds REs 8w to 8w + 7, RE
       8w + i in bits 32i + 31 to 32i as {Q, I}
   * - ``grid_h0``, ``grid_h1``
     - channel estimates of antenna 0 and 1, in the same layout
   * - ``cb_nat``, ``cb_int``
     - both hold the code block, bit k in word k / 32, bit k mod 32
   * - ``rm_buffer``
     - the three interleaver matrices, as below

Let y0 and y1 be the R x 32 matrices of d0 and d1 after the ND dummy
positions, element m = 32 r + col in row r and column col. Let y2s be the
matrix of d2 moved by one place, y2s[m] = y2[(m + 1) mod Kpi]. Then
v0_k = y0[32 r + P(c)], v1_k = y1[32 r + P(c)] and v2_k = y2s[32 r + P(c)], with
c = k div R, r = k mod R and P the column permutation of Table 5.1.4-1.

The matrices are stored with s0 = (-R) mod 8 padding rows above row 0 for y0,
and s1 = (-R) mod 4 for y1 and y2s, so that row R - 1 always closes a word.
With p0 = r + s0 and p1 = r + s1:

.. list-table::
   :header-rows: 1

   * - Matrix
     - Word
     - Bit
   * - y0
     - 2 (p0 div 8) + (col div 16)
     - 16 (p0 mod 8) + (col mod 16)
   * - y1
     - 128 + 2 (p1 div 4) + (col div 16)
     - 32 (p1 mod 4) + (col mod 16)
   * - y2s
     - 128 + 2 (p1 div 4) + (col div 16)
     - 32 (p1 mod 4) + 16 + (col mod 16)

A read of one word gives 8 bits of one column of v0, or 4 bits of the same
column of both v1 and v2, which is 8 bits of w in order. The first word of a
column holds only 8 - s0 rows of v0, or 4 - s1 rows of v1 and v2. Padding and
dummy bits are never read, and their values are unspecified. P is the 5-bit
bit reversal. The writer shifts each half row into an assembly register and
writes each word once: a y0 word in the cycle after its last bit, and a y1 and
y2s word two cycles after its last y1 bit, because y2s lags by one position.
For a legal K, ND is 4, 12, 20 or 28, so y2s[Kpi - 1] = y2[0] is always a
dummy.

Internal interfaces
~~~~~~~~~~~~~~~~~~~

Every unit runs on ``clk`` (or a gated copy of it) with the synchronized core
reset ``rst``, active high. The sequencer is the only unit that sees the
``dec`` stream and the descriptor.

.. list-table:: Sequencer to re-encoder and readout
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``cb_beat_valid``, ``cb_beat_data[63:0]``, ``cb_beat_index[6:0]``
     - to ``cb_store``
     - one code-block beat, at most one every two cycles; beat j holds bits
       64j to 64j + 63
   * - ``enc_start``
     - to re-encoder
     - one-cycle pulse; the code block is complete and ``rm_buffer`` is free
   * - ``enc_k[12:0]``, ``enc_g0[12:0]``, ``enc_step[12:0]``
     - to re-encoder
     - K, (f1 + f2) mod K and 2 f2 mod K, valid with ``enc_start``
   * - ``enc_rv[1:0]``, ``enc_ncb[14:0]``, ``enc_cinit[30:0]``, ``enc_nre[11:0]``
     - to readout
     - valid with ``enc_start``; the readout keeps them for its allocation
   * - ``enc_busy``
     - from re-encoder
     - high from ``enc_start`` until the final ``rm_buffer`` write is issued
   * - ``ro_release``
     - from readout
     - one-cycle pulse when the allocation's final ``rm_buffer`` read is issued
   * - ``far_valid``, ``far_bits[2 LANES - 1:0]``
     - from readout
     - the next group's scrambled far bits, f_I of RE j in bit 2j and f_Q in
       bit 2j + 1; a final group of fewer REs has zeros above them
   * - ``far_pop``
     - to readout
     - takes one group

The readout of an allocation starts once its encode has ended and the previous
allocation's readout has delivered its last group. The Gold sequence of the
next allocation is advanced past its 1,600 discarded bits during its encode
phase, while the current readout keeps its own state.

.. list-table:: Sequencer and grid store
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``gs_valid``
     - from grid store
     - the next group of LANES REs (or all that remain of a packet that has
       ended) has been written and read
   * - ``gs_y0``, ``gs_y1``, ``gs_h0``, ``gs_h1`` ``[32 LANES - 1:0]``
     - from grid store
     - the group's samples, RE j of the group in bits 32j + 31 to 32j
   * - ``gs_pop``
     - to grid store
     - takes one group
   * - ``gs_release``
     - to grid store
     - the allocation has issued all its REs; the store may take the next
       packets once both current packets have ended
   * - ``gs_grid_done``, ``gs_chan_done``, ``gs_grid_beats[10:0]``, ``gs_chan_beats[10:0]``
     - from grid store
     - each packet has ended, and its beat count

.. list-table:: Sequencer and datapath
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``dp_issue``, ``dp_mask[LANES-1:0]``, ``dp_last``
     - to ``far_mapper`` and lanes
     - a group enters the datapath; the mask marks its real REs, and
       ``dp_last`` marks the allocation's final group
   * - ``dp_y0``, ``dp_y1``, ``dp_h0``, ``dp_h1``, ``dp_far``
     - to datapath
     - the grid store's and readout's group, passed straight through
   * - ``cfg_af[15:0]``, ``cfg_an[15:0]``, ``cfg_mod[1:0]``, ``cfg_scale[7:0]``, ``cfg_shift[3:0]``
     - to datapath
     - the allocation's configuration set, stable while ``dp_busy`` is high
   * - ``dp_room``
     - from ``llr_packer``
     - the credit counter has room for LANES x Q LLRs
   * - ``dp_busy``
     - from datapath
     - a group is in the lanes, combiner or demapper
   * - ``alloc_done``
     - from ``llr_packer``
     - one-cycle pulse when a beat with ``llr_last`` is transferred

A group is issued in a cycle where ``gs_valid``, ``far_valid`` and ``dp_room`` are all
high and the allocation has REs left. ``gs_pop``, ``far_pop`` and ``dp_issue`` are
then high together.


Floorplan
---------

The die is sized from the first synthesis. The core must hold the synthesized
cells and the macros at 52% utilization, and the die, not the core, is 1.4:1.
With 12,894 um2 of cells and 13,279 um2 of macros the core needs 50,332 um2.
``flow/floorplan.tcl`` computes this at every run from the synthesized area,
so the numbers below are those of the frozen RTL (commit ca6288d) with the
delay-driven mapping.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - die
     - 269.892 x 192.780 um (1.400:1), 52,030 um2
   * - core
     - 265.896 x 189.000 um, margins of 1.1 to 2.7 um
   * - utilization at the floorplan
     - 52.1%, macros included

The seven macros stand in one row flush with the north core edge, so that no
short row loses its taps. From west to east they are ``grid_y0`` (mirrored,
pins east), ``grid_h0`` (pins west), a gap of about 26 um for the north pins and
the clock entry, ``grid_y1`` (mirrored), ``grid_h1``, ``rm_buffer`` (mirrored)
and ``cb_nat`` with ``cb_int`` stacked four rows (about 1.06 um on the M4
tracks) below it, clear of
the wires to ``cb_nat``'s lowest pins. Each facing pair shares a channel of
about 26 um, which holds the write assembly and read capture registers of its
macros. The cancellation lanes sit south of the grid macros, and the
re-encoder and readout south of their macros.

The south edge carries the four streams west to east in the fabric's order:
grid, channel, decoded bits and LLRs, each bus LSB first with its handshake
pins just east of its MSB. The pins alternate between M3 and M5 at a pitch of
about 0.58 um, so the 403 stream pins fit in about 235 um. The register port,
clocks, resets and scan pins are on the north edge in the middle gap. Signals
are routed on M2 to M7, and M8 and M9 carry power only.

Power grid
----------

The grid has M1 and M2 rails, M5 and M6 straps every 5.4 um, M7 straps shared
with signals, and an M8 and M9 mesh of 1.9 um straps every 7.14 um (a seventh
of the bump pitch). Each macro is joined by M5 straps across its M4 supply
pins. The chip's bumps feed M9 at a 50 um pitch for each rail, VSS at the
centres of the VDD squares, and their feed points are sign-off's power
sources. The budget is 21 mV (3% at TT, 0.7 V) on each rail. At about 150 mW
the block draws 12 mA from each of the 18 bumps of a rail, and spreading that
current over a 50 um square on the mesh dominates the drop. A first mesh of
1.6 um straps every 10 um read 24 to 27 mV on an earlier placement, hence the
wider mesh. The placed estimate of ``flow/ir.tcl`` on the ``base`` run reads
15.9 mV (2.27%) on VDD and 14.8 mV (2.12%) on VSS, at a toggle rate of one in
ten cycles and before the clock tree. Sign-off's own run, with the workload's
activity, has not been made.

Clocks and test
---------------

The ``clk`` tree enters from the north gap. The plan's own targets are a skew of
at most 40 ps among the register clock pins of ``clk`` and an insertion delay
of at most 300 ps at SS, measured by ``scripts/clock_report.tcl``, with each
SRAM's arrival within 20 ps of its designed offset (below).

Release 1.0 uses the tree that OpenROAD's tree builder shapes. It misses both
targets (457 ps and 99 ps on the routed block of the release run). Release
1.1 replaces it by the designed tree described after it, which the flow
builds by default (``CLOCK_TREE=designed``); ``CLOCK_TREE=builder`` builds
release 1.0's. Both trees keep every port, pin
position, macro and the outline of release 1.0, and add only clock cells.

Release 1.0 tree
~~~~~~~~~~~~~~~~

The tree is built in five steps (``flow/cts.tcl``, ``flow/cts_post.tcl``):

#. The seven SRAM clock pins are taken off ``clk`` before the tree is built,
   so that the tree builder does not give the macros a tree of their own.
   Clock wires are estimated on M5.
#. The tree builder makes one subtree behind each of the 65 clock gates and a
   register tree for the flops on ``clk`` itself, from BUFx4 to BUFx12 with a
   BUFx24 root, in clusters of at most 20 sinks and 40 um.
#. Each clock net whose slowest register edge is over 40 ps at SS (placement
   parasitics) has its registers grouped by place, and each group gets a
   buffer of the driver's size at its centre (``flow/clock_slew.tcl``).
   Sign-off allows 60 ps at TT; the gated assembly groups of the grid store,
   which stand along a macro's pin edge, otherwise keep nets of up to 140 um.
#. The tree builder balances the gated subtrees against the free registers
   only coarsely (their medians spread over about 100 ps). Each gated group
   whose median arrival is more than 12 ps ahead of the free registers' median
   gets BUFx2 stages in front of its gate, about 26 ps each. The clock cells
   are then held in place, so that the legalization of repair buffers does
   not pull them away.
#. Each SRAM gets a BUFx12 of its own on the register tree
   (``flow/clock_macros.tcl``). The macro model asks 50 ps of hold at every
   corner, so a macro clocked with the registers around it needs several hold
   buffers on each input. The tap is raised one tree level at a time, from
   the parent of the leaf nearest the macro towards the root, until the hold
   slack over the macro's inputs reaches the flow's hold margin, while their
   setup slack stays above 100 ps. The tap stands beside the tree buffer
   through which its net leads to that leaf, with a second BUFx12 at the
   macro when that is over 40 um away. In the ``efgh`` tree the four grid
   macros and ``rm_buffer`` are clocked 110 to 140 ps ahead of the registers'
   median at SS (placement parasitics), and ``cb_int`` and ``cb_nat`` 27 and
   50 ps ahead; their read data gain that time.

Each SRAM's clock offset, its arrival less the median arrival at the
register clock pins of ``clk`` at SS, is a designed value: the offset of the
tree level at which step 5 hangs it. The values below are those levels as
the routed ``efgh`` block gives them (``scripts/clock_report.tcl``, OpenRCX
parasitics, flow of a575a95). The clock report holds every later build to
them within 20 ps, and does not count the SRAMs in the register skew. The
designed tree of release 1.1 has a table of its own (SRAM clock branch,
below), which its checks read.

.. sram-clock-offsets-1.0: offset, macro instance word, ps at SS; read by scripts/clock_report.tcl for the tree builder's variants (CLOCK_TREE=builder)

::

   offset grid_y0   -140
   offset grid_h0   -160
   offset grid_y1   -130
   offset grid_h1    -80
   offset rm_buffer  -90
   offset cb_int     -25
   offset cb_nat      15

Release 1.1 tree
~~~~~~~~~~~~~~~~

Release 1.1 builds the ``clk`` tree itself, as an equal-depth tree laid out
from the placement (``flow/tree_cts.tcl``, ``flow/tree_post.tcl``, settings in
``flow/config_tree.mk``). The tree builder then builds only the small
``cfg_clk`` tree, which it is given by name. Every cell of the ``clk`` tree is
SLVT but the slowest balancing pad (BUFx4 LVT), and every leaf of it sits at the same depth below the clock pin. From
the pin down, a leaf's path has these levels:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Rule
   * - pin buffer
     - BUFx16f
     - one, at the clock pin in the north gap
   * - spine
     - BUFx16f
     - repeaters at most 75 um apart on the path from the pin buffer to the
       root, down the gap and across
   * - root, levels 3, 2 and 1
     - BUFx12f, BUFx16f or BUFx24 by estimated load
     - each driver takes at most 5 loads within a box of 60 um (level 1),
       120 um (level 2) and 200 um (level 3) half-perimeter, and the root the
       rest (at most 8); levels 1 and 2 never group loads on both sides of a
       macro
   * - leaves
     - ICGx8DC (gate clones), BUFx12f (registers on ``clk`` itself)
     - at most 20 registers within a box of 40 um half-perimeter and at
       most 30 fF of estimated load, grouped by place within one gate's
       registers
   * - SRAM branch
     - BUFx4f, BUFx12f and pad cells
     - from the clock port beside the pin buffer; no SRAM hangs on the spine
       or on the register tree

A driver stands at the centre of its loads' box. Its estimated load is its
loads' input pins plus the wire of a star from it to them on the M5 model. A
group whose estimated load is over its level's cap gets two or more drivers
side by side, each driving the loads of one sector around them, so that no net
carries more. The cap is 30 fF at level 1, 40 fF at levels 2 and 3 and 20 fF
at the root. Level 1 drives gate clones, whose 5.94 fF clock inputs sit
together at the far end of the wire, and the root drives the longest edges.
The root's drivers stay together at the end of the spine. Each level 3 driver
then moves to the point whose longest edge, up to the root or down to a load,
is shortest (in the Manhattan metric, the middle of the ranges of x + y and x
- y over the root and its loads), and each driver of levels 2 and 1 moves
towards its parent until the edge above it is as long as its longest edge
below, because a wire's delay grows with the square of its length. A level 1
driver stops instead where the edge above and its longest edge below see the
same wire delay (Elmore, M5 model), with all of its loads counted at the far
end of the edge below, because its gate clones often sit together there. On
the released placement this gives 653 leaves (562 gate groups and 91 groups of
registers on ``clk``), then 135, 30, 6 and 1 nodes with 236, 38, 11 and 6
drivers, and a spine of 146 um with two repeaters (run ``tree11c``, attempt
C). Attempt B of ``tree11`` had 146, 30, 11 and 5 drivers, a spine with one
repeater, and its drivers moved until the two edges were equally long.

Gate clones
^^^^^^^^^^^

Each of the 65 clock gates is cloned by region. Its registers are split by
place into groups under the leaf rule, and each group gets a clone of the gate
at the centre of its box, on the gate's own ``CLK`` (now a tree net), ``ENA``
and ``SE`` nets. The gate itself serves the first group and keeps its output
net. It is swapped to ICGx8DC, moved to the centre of that group's box and
held in place with the tree, as a clone is, so no leaf starts from the
placer's position of its gate. The clone k of gate G is named ``G_clone<k>``
and drives the net ``<net>_clone<k>``, where ``<net>`` is the gate's output
net, so the gate of any register can be read from the names. On the
released placement the 65 gates become 562 (497 clones), and the 1,024
registers of ``u_grid_store.one_word`` alone take 52.

The gates become ICGx8DC SLVT. At SS, with a 40 ps input edge and 25 fF of
load, it takes 29.0 ps with a 35.7 ps output edge, against 45 ps for ICGx5
and 84 ps for the ICGx2 LVT of release 1.0. Its clock input is 5.94 fF, which
the level above carries.

Leaf load
^^^^^^^^^

ICGx8DC's output edge grows quickly with its load. At SS with a 45 ps input
edge it gives 30.6 ps and a 35.9 ps edge at 25 fF, 32.7 and 42.0 ps at
30 fF, and 34.9 and 48.1 ps at 35 fF. A leaf is therefore split when its
estimated load is over 30 fF. The tree stage estimates a leaf's wire as half
its box's half-perimeter times the square root of its register count on the
M5 model, and counts every register clock pin as an SDFHx4's (0.623 fF), so
the leaf rule alone already bounds the estimate at 27.7 fF. The cap guards
against a wider leaf rule, and it split no leaf of the released placement
(largest estimate 26.6 fF). The tree stage of attempt B gives the measured
loads. The heaviest gated leaf is a clone in ``u_datapath.packer.storage[10]``
(18 registers, 90 um of wire, 23.8 fF), with 35.8 ps at its output and
37.3 ps at its farthest register at SS on the M5 model. The 65 original gates
carry 0.6 to 22.7 fF.

Checking the clones
^^^^^^^^^^^^^^^^^^^

The clones change the netlist after the RTL freeze. Every clone computes the
same gated clock as its gate, so the design's function is unchanged, but the
final netlist must pass equivalence, the scan shift through every chain and
the four-state reset check before a release uses it. Sign-off's equivalence
check judges that final netlist against the RTL, and no netlist with clones
has been through it yet.

The project's own structural check of the clones (``scripts/check_clones.py``,
``make check-clones``) verifies these points on the final netlist, against
the synthesized netlist, whose gates drive the same registers as in the
placed netlist before the tree:

- every ICGx8DC is a gate of the placed netlist, or is named ``G_clone<k>``
  after one such gate G;
- the ``ENA`` and ``SE`` pins of every clone are driven, through buffers only,
  from the same nets as the pins of its gate, and ``SE`` from ``scan_en``;
- the ``CLK`` pin of every gate and clone is on a net of the ``clk`` tree;
- a gate and its clones together drive exactly the registers that the gate
  drove in the placed netlist, each register from one of them, and nothing
  else.

The check is seen to fail on three broken copies of the final netlist
(``make check-clones-fails``): the outputs of two clones of different gates
swapped, the ``ENA`` of one clone moved to another gate's enable, and the
``SE`` of one clone tied low. The two clones are taken from gates with
different enable nets, since synthesis gives gates with the same enable logic
one net (``u_datapath.lane[0].antenna0`` and ``antenna1`` share theirs, and a
first version of the check that took those two passed the moved ``ENA``).
The scan shift simulation must also pass once with every gate's enable held
low, because only ``SE`` then opens the gates; that shift run does not exist
yet.

Enable timing
^^^^^^^^^^^^^

A gate's enable net now drives all its clones, and the repairs after the tree
buffer it like any other net (fanout 32). The clock-gating setup is checked
at each clone. A clone's ``CLK`` arrives one leaf stage (24 to 33 ps at SS)
before its registers, and ICGx8DC asks up to 78.0 ps of ``ENA`` setup at SS
(45.0 ps at FF). An enable launched by an SDFHx1 (LVT, 71.5 ps at SS)
therefore has about 1000 - 30 - 78 - 33 - 72 - 15 = 770 ps for its logic and
its fanout, where 30 ps is the setup uncertainty and 15 ps the OCV on the
two clock paths. The widest fanout, the enable of ``one_word`` to 52 clones
in a box of 139 by 33 um (attempt C), costs about 130 ps in repeated wire
(0.52 ps/um) and two buffer stages, which leaves at least 600 ps for logic. After the tree stage of
attempt B the worst clock-gating setup slack is +20.7 ps at SS, at
``u_datapath.packer.storage[7].gate.icg``, repaired to the flow's 20 ps setup
margin like the rest of the block, and +379.0 ps at FF.

Test enable
^^^^^^^^^^^

``scan_en`` drives the 10,560 SDFH ``SE`` pins and the 562 gate ``SE`` pins.
Both modes hold it constant by case analysis, so sign-off does not time its
delay, and the repairs after the tree buffer it like any other net (1,063
buffers in release 1.1). The tester must therefore hold ``scan_en`` steady
for at least one shift period (10 ns) before and after each capture edge.
Within a shift period the tester drives it like the other shift inputs, at
most 4 ns after the clock edge, and the block must bring it to every ``SE``
pin within the remaining 6 ns. ``make check-scan-en`` times it so, without
the case analysis, and fails over that budget. On the routed blocks of
release 1.1 it arrives at most 622.6 ps after the tester drives it on the
frozen block and 643.6 ps on the ECO at SS, 5.36 ns inside the budget
(runs/scan-en-1.1.rst).

Sizes from the Liberty and the placement
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The figures below come from the installed kit's SS tables (0.63 V, 100 C,
SLVT cells, a 40 ps input edge unless given) and from the clock wire model of
the tree stage, M5 at 19.3 ohm/um and 0.172 fF/um. The sizes aim at 43 ps for
every edge on that model at SS, so that the clock-path limit (below) holds
once routed and under the updated kit.

- Leaf. Twenty register clock pins are 9.5 fF (SDFH, 0.46 to 0.62 fF each).
  In a box of 40 um half-perimeter their wire is about 100 um (17 fF), so the
  leaf drives about 27 fF: ICGx8DC 30 ps with a 38 ps edge. The farthest pin
  adds about 5 ps of wire delay, and its edge is then about 41 ps. BUFx12f
  at 25 fF takes 30.1 ps with a 28.9 ps edge, close to the clone, so free
  registers and gated ones arrive together.
- Levels. At 40 fF, BUFx16f takes 35.8 ps with a 36.4 ps edge and BUFx24
  38.8 ps with 33.4 ps, which leaves about 7 ps of edge for the wire within
  43 ps. BUFx12f is the quickest up to 30 fF, BUFx16f up to 50 fF, and
  BUFx24 keeps the edge sharper above.
- Spine. BUFx16f driving M5 to one 2.34 fF input, with a 45 ps input edge,
  gives 44.3 ps and a 37.2 ps far edge over 80 um, 46.1 and 40.5 ps over
  85 um, 48.1 and 43.9 ps over 90 um and 52.2 and 51.5 ps over 100 um, by
  the driver's edge at its lumped load and 2.2 times the Elmore delay of the
  wire. A repeated M5 line costs at least 0.49 ps/um at SS (BUFx12f every
  110 to 120 um), and 0.52 ps/um at 85 um. The last spine edge carries the
  root's drivers (14 fF for six), so the spine is cut where both edges' far
  ends see the same wire delay (Elmore), not at its middle, and it gets one
  edge more while that cut leaves an edge over 75 um.
- Edges as built. The tree stage times each edge with the placement estimate
  of its wire, and with the load at the far end that reads more than the
  convention above. In attempt B a BUFx12f edge into one input read 36.3 ps
  over 70 um and 44.7 to 45.7 ps over 82 um, and into two inputs 35.2 ps
  over 73 um and 57.8 to 59.3 ps over 83 to 89 um. The 92 um spine edge into
  one input read 51.4 ps, and the 55 um edge into the root's five drivers
  (11.7 fF) 53.7 ps. Level 1 nets of BUFx16f into five clones read 51 to
  58 ps where their 34 to 37 fF sat 22 to 31 um from the driver, and most
  nets of 30 fF or less read 36 ps or less; one BUFx12f net of 28.4 fF, whose
  four clones sat together 23 um away, read 50.4 ps. An edge therefore keeps 43 ps at SS on this model
  up to about 75 um into one or two tree inputs, and a net into gate clones
  up to about 30 fF with its driver near them. That gives the 75 um spine
  and SRAM branch spacing, the 30 fF cap at level 1 and the Elmore rule for
  the level 1 pull. The root's edges are the exception (Insertion
  and skew, below).
- Placement. 10,476 register clock pins hang on ``clk``: 1,306 on ``clk``
  itself and 9,170 behind the 65 gates (14 to 1,024 each). They lie from 0 to
  416 to a 20 um square. The farthest is 340 um (Manhattan) from the clock
  pin at (108.2, 192.7) um, the median 177 um. The point nearest to all of
  them at its worst, (143, 87) um, is 211 um from the farthest and 140 um
  from the pin, so the root stands near there (at (152, 88) um in
  ``tree11`` B and attempt C), and the spine needs two repeaters at the
  75 um spacing (one in ``tree11`` B).

Clock-path slew limit
^^^^^^^^^^^^^^^^^^^^^

At release 1.1 the SDC of each mode limits the clock-path slew of both
clocks, at every corner, to 60 ps::

    set_max_transition 60 -clock_path [get_clocks {clk cfg_clk}]

The limit comes from three figures. Sign-off allows 60 ps at a register clock
pin at TT. The tree's cells have edges 1.27 (BUFx24) to 1.48 (ICGx8DC) times
slower at SS than at TT for the same load, so 60 ps held at SS leaves 41 to 47
ps at TT, and the SS corner binds. At SS the SDFHx1 clock-to-output delay
grows by 0.15 ps for each ps of clock edge (71.5 ps at 40 ps, 77.5 ps at 80
ps, 2 fF; the registers are LVT, since the layout keeps SLVT scan flops out),
so clock pins between 20 and 60 ps differ by at most about 6 ps, which the 40
ps skew budget absorbs. The macros allow 227 ps at their clock pins. The same
figure serves ``cfg_clk``, whose 10 ns period asks for nothing tighter.

The tree aims at 43 ps at SS on the M5 model. The routed release 1.0 tree read
up to 1.3 times the estimate on some register nets (132 against 102 ps,
runs/clock-tree.rst), which is a sample and not a bound. The kit update then
raises the wire capacitance by 12%, and on an edge whose wire carries three
quarters of the net's capacitance that adds about 7.4% to the wire's Elmore
delay (the worst root edge of attempt B: 15.3 fF of wire and 4.7 fF of
inputs). 60 / (1.3 x 1.074) is 43.0 ps. The ECO cannot repair the frozen tree,
so this is the only margin the tree has for the update (Kit update and the
frozen tree, below). The tree stage prints the worst far edge below each kind
of tree cell and the number of tree nets over the aim, and a routed 1.1 tree
must be measured to replace the 1.3. The constraint files of release 1.0 stay
as they are until the release 1.1 tree is signed off.
``scripts/clock_report.tcl`` reads the limit from the SDC and holds every pin
of both trees to it, buffers, gates and clock pins, at every corner.

Insertion and skew
^^^^^^^^^^^^^^^^^^

A leaf's path in attempt B has the port, seven cells and their wires (eight in
attempt C, whose spine has two repeaters). The latest register of run
``tree11`` B, at SS on the M5 model, is a ``lane[0].combine`` register at
(26.7, 11.6) um, 263 um from the pin:

.. list-table::
   :header-rows: 1

   * - Stage
     - Drives
     - Cell (ps)
     - Wire (ps)
   * - port (the SDC's BUFx2 driving cell)
     - pin buffer and SRAM branch, 3.3 fF of inputs
     - 17.3
     -
   * - pin buffer (BUFx16f)
     - 91 um of spine
     - 25.6
     - 15.8
   * - spine repeater (BUFx16f)
     - 56 um to the five root drivers
     - 26.7
     - 15.8
   * - root (BUFx12f)
     - 82 um to level 3
     - 24.0
     - 17.3
   * - levels 3, 2 and 1 (BUFx16f)
     - 57, 33 and 27 um
     - 29.6, 28.1 and 27.0
     - 10.0, 8.3 and 14.5
   * - leaf (ICGx8DC)
     - 19 registers
     - 24.0
     - 1.1
   * - total
     -
     - 202.3
     - 82.8

That is 285.1 ps, within the 300 ps target by 15 ps on this model. Cell
delays are 24 to 30 ps a stage, as the Liberty gives them at these loads,
and the wire is 29% of the total. No structure from the north-edge pin can
do much better. The farthest register needs 320 um of repeated wire
beyond its leaf (at least 165 ps at 0.52 ps/um), at least four branching
stages to reach 524 or more leaves of 20 registers (about 5 ps each over a
repeater), a leaf (29 ps) and the port (17.3 ps, with the pin buffer and the
SRAM branch on it): about 231 ps. The 300 ps target is therefore within
reach, and ``tree11`` B keeps 15 ps of it on the M5 model, attempt C
7.8 ps.

The 300 ps holds for this placement, not for the rules. With every driver at
its level's cap, spine edges of 75 um, root edges of 90 um, level 3, 2 and 1
edges of 66, 50 and 25 um and leaves at 30 fF, the Liberty and the M5 model
give about 375 ps (attempt C's structure), so each placement is judged by its
own tree stage. Routing is not
taken to give time back. The routed release 1.0 block read about 10% less
insertion than its own tree stage on this model (457.1 ps routed against
504.8 ps, both at SS), but most of that tree's wire was in large leaf
clusters, which the star estimate overstates, while most of the 1.1 path is
point-to-point trunk, where a routed wire is at least as long as its
estimate. No 1.1 tree has been routed yet, so the routing margin is not
known. The kit update adds an estimated 12 to 15 ps (Kit update and the
frozen tree, below), which would bring attempt B to about 298 ps and
attempt C to about 305 ps on this model (estimates). Attempt C's changes
for the edge aim, its second spine repeater among them, cost 7 ps of
insertion, about what the update needs, so neither attempt yet keeps both
the insertion and the edge margin for it. The kit's placement estimate
(51 ohm/um on clock wires) reads about a third more (379.7 ps for
``tree11`` B) and is not the model the tree is built on.

The root's edges are the longest of the tree and set its worst edge rate. Each
level 3 driver stands where its longest edge is shortest, and on this
placement that edge is still 82 to 93 um, from the root at (152.9, 87.8) um to
level 3 drivers at the west and south-west. Their far inputs read 57.7 to 60.1
ps at SS on the M5 model (attempts B and C), over both the 43 ps aim and, once
routed, the 60 ps limit. Shortening them needs a repeater level on every path,
about 20 to 25 ps of insertion that the 300 ps target does not hold, or a root
nearer those drivers, which lengthens the east edges by as much. Moving the
root to the point whose longest edge to the level 3 drivers is shortest, and
placing each sector driver at the centre of its own loads, was tried (planning
run p12) and read 61.3 ps, so neither is kept. One root driver for each level
3 input (planning run p14, not built by the flow) brings these edges to 52.2
ps, but the spine's last edge then drives ten inputs and the insertion rises
to 298.2 ps.

Equal depth leaves the differences in wire and load, which spread the
registers over about 60 ps (228 to 285 ps in ``tree11`` B before balancing,
222 to 292 ps in attempt C). Balancing goes from the top down: every node
whose latest leaf is more than 11 ps ahead of the 95th percentile of the
leaves' latest arrivals gets pad cells in front of it, and the next level
corrects what remains. A pad is one of BUFx6f, BUFx4f, BUFx3, BUFx5 or BUFx4,
all SLVT like the rest of the tree, 22 to 34 ps each into one tree input, so a
node lands within about 11 ps of the target. The skew is then the latest
leaf's lead over the percentile, the pad resolution and the spread within a
leaf, about 25 ps, and the insertion stays at the structure's latest leaf.
Attempt B also used BUFx4 LVT (42 ps) as a pad, which scales from SS to FF by
0.59 against about 0.65 for the tree's cells.

The skew target is the plan's 40 ps at SS. TT and FF are reported, not held to
it: attempt B reads 25.1 ps at TT and 29.7 ps at FF on the M5 model, and
attempt C 22.8 ps at TT and 26.7 ps at FF. FF is wider because the early
leaves were padded with cells while the late ones carry more wire, and cells
get faster at FF (FF/SS delay ratio 0.58 to 0.66) while the wire does not.
Balancing sees SS only.

Hold across leaves
^^^^^^^^^^^^^^^^^^

A register path between two leaves sees their skew. At FF an SDFHx1 (LVT)
launches in 36.9 ps (40 ps clock edge, 2 fF), and its ``D`` and ``SI`` pins
ask 5.3 and 6.3 ps of hold, so with the 8 ps hold uncertainty a direct path
tolerates about 22 ps of capture lateness before OCV. The tree stage repairs
hold once the tree is in place with ``scan_en`` left free
(``flow/tree_post.tcl``), at the slow and the fast corner of the flow, so the
same pass repairs the ``D`` paths of ``func`` and the ``SI`` paths of
``shift``. Attempt B inserted 4,098 hold buffers there (release 1.0: 7,102),
protecting 2,722 ``SI`` pins, 520 ``D`` pins and 987 other pins, with a worst
hold slack of +9.91 ps after the stage; attempt C inserted 3,931 (2,470 ``SI``
pins, 628 ``D`` pins, 895 other pins and 2 SRAM inputs), with +9.92 ps.

After the tree, the global-route stage repairs hold to the tree stage's
10 ps, not to release 1.0's 20 ps (``LEDA_GRT_HOLD_MARGIN`` in
``flow/config_tree.mk``). A shift path inside one leaf has about 18 ps of
hold slack at FF before any repair, so a 20 ps margin buffers nearly every
one of the 10,560 shift paths whatever the tree: attempt B, repaired to 20 ps,
ended with 11,711 hold buffers, 8,854 of them on ``SI`` pins. Routing then
takes up to 18 ps of hold from the global route's estimate, on about 1% of
the endpoints (attempt B), so a few endpoints can end under 0 once routed.
The routed ECO therefore ends, in the designed tree's variants, with a stage
of its own (``flow/eco_hold.tcl``): it reads the routed database with its
extracted parasitics and the project's SDC, as sign-off reads them, inserts
hold buffers where an endpoint is under 3 ps at either corner, legalizes the
new cells with every other cell locked, and routes every signal net again
on the guides. Attempt D (B's tree, these margins) ended its global route
with 4,393 hold buffers in all, and 7 endpoints under 3 ps once routed
(runs/clock-tree-1.1.rst).

SRAM clock branch
^^^^^^^^^^^^^^^^^

The SRAM clock pins come off ``clk`` before the tree is built, as in release
1.0. A BUFx4f at the clock port, beside the pin buffer, feeds one BUFx12f for
each group of macro clock pins (the channel of ``grid_y0`` and ``grid_h0``,
that of ``grid_y1`` and ``grid_h1``, and that of ``rm_buffer``, ``cb_nat`` and
``cb_int``). Each of them drives its own leg, with repeaters at the spine's
spacing (75 um), to a BUFx12f in its group's channel, and each macro has a
BUFx12f at its clock pin (25 fF). The port's driver thus sees one small input
for the branch. In attempt B the 165 um leg to the east group had one repeater
and read 44.7 and 45.9 ps at its far inputs, and with two repeaters attempt C
reads at most 40.6 ps. Once the register tree is balanced, pad cells in front
of each macro's own buffer bring its arrival to the median register arrival
plus its designed offset, and that buffer then takes the size (BUFx12f,
BUFx12, BUFx10 or BUFx8, 0 to about 11 ps slower) whose arrival lands nearest.
Release 1.1 designs each macro's offset anew (below, from the hold
windows); release 1.0's table above stays with release 1.0's tree.

Those offsets do not keep release 1.0's timing at every macro. In release 1.0
the registers spread over 99 ps around their median, in release 1.1 over
about 25 ps, so each macro's relation to the registers that feed it and
capture its read data has moved. The tree stage of attempt B gives these hold
slacks at the offsets it built (after its hold repair, M5 model, 5% OCV and
the macros' 10% derate; an estimate, because the SRAM model is typical
only):

.. list-table::
   :header-rows: 1

   * - Macro
     - Offset built at SS / at FF (ps)
     - Hold at the inputs, SS / FF (ps)
     - Hold of the read capture, SS / FF (ps)
     - Window middle (ps)
   * - ``grid_y0``
     - -142 / -108
     - 121.6 / 69.6
     - 17.7 / 56.1
     - -115
   * - ``grid_h0``
     - -151 / -115
     - 131.3 / 73.2
     - 10.1 / 53.3
     - -120
   * - ``grid_y1``
     - -128 / -100
     - 107.1 / 51.8
     - 29.0 / 66.8
     - -115
   * - ``grid_h1``
     - -78 / -71
     - 58.3 / 24.2
     - 74.8 / 94.1
     - -105
   * - ``rm_buffer``
     - -90 / -75
     - 92.3 / 46.1
     - 182.7 / 150.6
     - -140
   * - ``cb_int``
     - -26 / -30
     - 51.4 / 11.8
     - 267.5 / 204.9
     - -120
   * - ``cb_nat``
     - 15 / -3
     - 49.0 / 10.0
     - 278.4 / 213.4
     - -85

The read data of ``grid_h0`` needed 12 hold buffers at SS to reach the flow's
10 ps hold margin, the only macro path of attempt B that needed any. In
attempt C, with ``grid_h0`` at -159 ps and the registers within 19 ps, it
needed 197. A later clock at a macro moves hold slack from its inputs to its
read capture one for one, so the middle of a macro's window lies at its built
offset plus half the difference between its smaller input slack and its
smaller read-capture slack. The last column gives that middle, rounded to 5
ps (the window's middle). The setup windows are no constraint: on attempt
B's routed block every macro keeps at least 224.6 ps of setup at SS at its
inputs and 384.3 ps at its read capture. The offsets at
FF are 30 to 40 ps smaller for the grid macros, because the branch is mostly
cells, which speed up at FF, and the register path carries about 83 ps of
wire, which does not. The clock report checks them at SS only, and the table's
FF columns come from the same tree stage.

The routed block of attempt B (runs/clock-tree-1.1.rst) settles two more
figures. Routing moved every macro's offset later than the tree stage had
built it, by 13.4 to 17.7 ps for the grid macros and ``rm_buffer`` and by
3.3 ps for ``cb_int`` and ``cb_nat``, because the registers' paths, which
carry more wire, came out 23.7 ps faster than the M5 model at the median and
the branch less so. And a macro's branch cannot clock it earlier than its
cells and wire allow: routed, ``grid_h0`` with no pad arrived at -137.5 ps,
the group of ``grid_y1``, ``grid_h1`` and ``rm_buffer`` reaches about
-128 ps and that of ``cb_int`` and ``cb_nat`` about -103 ps. Release 1.1
therefore designs each offset at its window's middle, moved later to the
branch's routed reach where the middle lies beyond it (``rm_buffer`` and
``cb_int``) and rounded to 5 ps. The tree stage aims at the designed offset
less the routing shift of attempt B (``LEDA_TREE_SRAM_OFFSETS`` in
``flow/config_tree.mk``). The designed tree's checks read this table
(``CLOCK_OFFSETS_MARKER``); release 1.0's checks read the one above.

.. sram-clock-offsets: offset, macro instance word, ps at SS; read by scripts/clock_report.tcl (the designed tree, the default)

::

   offset grid_y0   -115
   offset grid_h0   -120
   offset grid_y1   -115
   offset grid_h1   -105
   offset rm_buffer -125
   offset cb_int    -100
   offset cb_nat     -85


Kit update and the frozen tree
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The kit-update ECO keeps the tree as built. Its cells, their places and the
clock routing are frozen, and the ECO only extracts them again with the
updated rules. No cell of either tree is banned. The ``clk`` tree uses BUFx3,
BUFx4, BUFx4f, BUFx5, BUFx6f, BUFx8, BUFx10, BUFx12, BUFx12f, BUFx16f and
BUFx24 and the gate ICGx8DC, all SLVT but the BUFx4 LVT pads, and the ``cfg_clk`` tree builder is
given BUFx4, BUFx8, BUFx12 and BUFx24 (LVT). None of them is a flip-flop or an
AOI or OAI cell. The registers are LVT SDFH flops, because the layout keeps
every SLVT scan flop out, so no clock sink is an x1 SLVT flip-flop and the ECO
swaps no sink. The ECO resizes each banned cell in place and moves no cell
(release 1.0: 113 resized, 134 added, none moved).

The 12% rise in M2 to M7 capacitance changes the tree as follows. These are
estimates on the M5 model.

.. list-table::
   :header-rows: 1

   * - Figure
     - Expected change
     - Basis
     - Kept at build (attempt C)
   * - register insertion at SS
     - +12 to 15 ps
     - 12% of the latest path's 83 ps of wire, and about 1 ps a stage of cell
       delay from the heavier loads; release 1.0 read +13.4 ps routed
       (457.1 to 470.5 ps)
     - 7.8 ps under 300 ps
   * - register skew at SS
     - about +4 ps
     - wire-heavy and pad-heavy leaves part; release 1.0 read +4.3 ps
       (99.0 to 103.3 ps)
     - 20.9 ps under 40 ps
   * - clock-path edge
     - about x1.074 on wire-bound edges
     - Elmore of the worst root edge, 15.3 fF of wire and 4.7 fF of inputs
     - the 43 ps aim (Clock-path slew limit)
   * - SRAM offsets
     - about -5 to -8 ps
     - the register path carries more wire than the branch; release 1.0's
       ``grid_h0`` went from 19.5 to 21.2 ps off
     - largest error 1.9 ps of the 20 ps

Before the tree is frozen, the kit-update script is applied to a copy of the
installed kit, the routed 1.1 block is extracted with the updated rules, and
``scripts/clock_report.tcl`` runs at SS, TT and FF with the 60 ps
clock-path limit. Every pin of both trees must stay at or under 60 ps, and the
insertion, skew and SRAM offsets within their targets. The ECO flow
(``flow/eco_kit.mk``) streams under the block's own tree settings. The first
ECO of a designed-tree block (attempt E) stopped at filler placement on RVT
delay cells of its routed hold stage, and the release run's ECO had not
ended at the time of writing (runs/clock-tree-1.1.rst), so the tree's
figures under the updated rules are not measured yet.

Power of the tree
^^^^^^^^^^^^^^^^^

In release 1.0 the buffers below each gate stopped with the gate. In release
1.1 every level above the gates toggles every cycle, and so do the leaf
buffers of the registers on ``clk`` itself. In attempt B these nets carry
6.69 pF at SS on the M5 model, 3.34 pF of it the 562 gate clock inputs, which
is about 3.3 mW at 0.7 V and 1 GHz before the cells' internal energy. The
gated leaves add 7.23 pF (3.5 mW) while every gate is open. The internal
power of the 562 closed gates has not been read from the Liberty, and
neither sign-off's power run nor its IR run has been made with a 1.1 tree.
The placed IR estimate (Power grid) was taken before any clock tree.

Structures considered
^^^^^^^^^^^^^^^^^^^^^

A top-down H-tree with edges of at most 55 um was weighed against this
structure before either was built. From the pin to the centre of the registers
is 140 um, three edges. Below the centre the H runs 211 um to the farthest
registers, so at least four more edges, and a two-way H needs nine levels for
512 leaves, whose lower edges (3 to 17 um) only add cells. That is about 14
cells, or 10 with four-way branching, at 25 to 35 ps each: 310 to 360 ps
before wire. The H's regular squares also ignore the register density, which
runs from 0 to 416 in a 20 um square here, so its leaves would carry unequal
loads that equal depth does not balance. The placement-driven tree has seven
or eight tree cells on every path, before pads, so it is built first. The
third hand-built tree of release 1.0 (run ``tree3`` A, runs/clock-tree.rst)
had nine cells and read 334.7 ps: its spine had two repeaters at most 60 um
apart, and its root and level 3 edges of 75 to 81 um carried their whole load
on one net.

Building the tree
^^^^^^^^^^^^^^^^^

You build the release 1.1 tree as a flow variant of its own, for example::

    make cts FLOW_VARIANT=tree11 CLOCK_TREE=designed

``CLOCK_TREE=designed`` reads ``flow/config_tree.mk``, which includes
``flow/config.mk`` and replaces the tree stage's hooks, the tree builder's
arguments and the hold margins after the tree, and adds the routed hold
stage. The hooks build the tree of run ``tree11`` B (runs/clock-tree-1.1.rst),
which meets the insertion, skew, SRAM offset and clock-path limits at the
tree stage on the M5 model, but not the 45 ps aim on 69 of its 12,739 tree
pins, and whose routed block reads 266.6 ps, 30.9 ps and at most 55.3 ps of
clock-path slew at SS. Attempt C (variant ``tree11c``, the hooks of commits
1cdc79c to 062cae3) builds the rules above with SLVT pads only and meets the
insertion, skew and SRAM offset targets at the tree stage on the M5 model
(292.2 ps, 19.1 ps, every SRAM within 1.9 ps), with 44 tree pins over 45 ps
against 69, but one root edge reads 60.1 ps at SS, 0.1 ps over the
clock-path limit, and it has not been routed; B's routed figures made B's
tree the one carried on, with the 1.1 SRAM offsets (attempt E). B's pads
include BUFx4 LVT, the slowest pad, so not every cell of the tree is SLVT.
The tree's own files join the stage inputs of such a variant only. Release
1.1 makes the designed tree the default and puts the clock-path limit into
both mode constraints, so a ``CLOCK_TREE=builder`` variant no longer has
release 1.0's stamps: release 1.0 is built from its own commit. After balancing and the SRAM
offsets, the tree's cells are held in place, the trunk gets the rule below,
and the stage repairs timing exactly as release 1.0 does.

Release 1.2 tree
~~~~~~~~~~~~~~~~

Release 1.1 met the tree targets but raised sign-off's clock network power
at TT on the bench workload from 3.30 to 7.85 mW (runs/power-split.rst): its
562 gate cells and every level above them toggle every cycle, while the
gated registers are clocked in 10.0% of the cycles on average. Release 1.2
keeps the tree targets and every figure of the plan above that this section
does not change, and moves the gates up the tree. It is built as the flow
variant ``CLOCK_TREE=gated`` (``flow/config_gated.mk``), which becomes the
default only once it is signed off.

Structure
^^^^^^^^^

From the pin down, every register's clock path has the same cells as in
release 1.1: the pin buffer, the spine, the root, level 3, level 2, level 1
and a leaf. What changes is which of them is a gate.

.. list-table::
   :header-rows: 1

   * - Level
     - Gated registers
     - Registers on ``clk`` itself
     - Toggles
   * - pin buffer, spine
     - BUFx16f SLVT, as in release 1.1, but the spine's last edge is two
       BUFx24 SLVT side by side (Edges into the gates)
     - the same cells
     - every cycle
   * - root, level 3
     - BUFx12f, BUFx16f or BUFx24 SLVT by load, as in release 1.1
     - the same cells
     - every cycle
   * - level 2
     - the gate and its clones: ICGx5 SLVT on an estimated load of at most
       12 fF, ICGx8DC SLVT above
     - BUFx12f, BUFx16f or BUFx24 SLVT
     - the gate's clock input every cycle; its output while it is open
   * - level 1 (``clk_tree_l1_<k>``)
     - BUFx12f, BUFx16f or BUFx24 LVT by load, one gate's nodes only
     - the same cells
     - while the gate is open
   * - leaf
     - BUFx12f LVT (``clk_gate_leaf_<k>``), at most 20 registers of one gate
       in 40 um
     - BUFx12f LVT (``clk_leaf_<k>``)
     - while the gate is open
   * - pads
     - only at the inputs of level 1 drivers and leaves
     - the same rows
     - while the gate is open

Every driver stands at the centre of its loads' box and moves towards its
parent as in release 1.1; a gate is a level 2 driver in this respect. ICGx5
takes 32.1 ps with a 28.2 ps edge into 10 fF at SS (45 ps input edge) and
ICGx8DC 20.8 and 18.2 ps, so the small gates cost about 11 ps where their
subtrees are lightly loaded and early anyway; their 2.20 fF of clock input
against 5.94 fF takes a quarter of level 3's drivers away (design review
G1). The spine's edges are cut as in release 1.1, and the spine gets an edge
more while an edge other than the last is over its spacing
(``LEDA_TREE_SPINE_STRICT``), because the root's drivers now load the last
edge with about 30 fF and the cut would otherwise leave a first edge of
105 um.

``LEDA_TREE_GATE_LEVEL`` (2) sets the gates' level. Up to that level a group
holds the nodes of one gate only, or only those of the free registers, so
that no buffer below a gate carries another gate's clock. The gate's own
level groups its level 1 nodes by the level's rule (at most 5 within
120 um half-perimeter, never across a macro), and a group whose estimated
load is over 30 fF gets gates side by side, as the levels' drivers do: the
gate itself drives the first, and each further driver is a clone. The leaf
rule's 30 fF and 43 ps aim stand below the gates unchanged. Above the gates
every node is grouped with any other: on release 1.1's placement the gates
and the free registers' level 2 drivers make 106 nodes where release 1.1
had 30, so level 3 takes up to 8 loads within 200 um and the root up to
16 within 400 um, its drivers side by side at the end of the spine.

Clones keep release 1.1's names: clone k of gate G is ``G_clone<k>`` on the
net ``<G's net>_clone<k>``, on the gate's own ``ENA`` and ``SE`` nets. The
leaf buffers of gated registers are ``clk_gate_leaf_<k>``.

Edges into the gates
^^^^^^^^^^^^^^^^^^^^

A gate's clock input is the heaviest load above the leaves (ICGx8DC
5.94 fF), level 3 nets run up to about 70 um out to the gates, and the
root's edges run 80 to 107 um out to level 3. In attempt B-scan one level 3
net into three ICGx8DC gates, up to 55 um from its driver in two
directions, carried a 74.9 ps edge at SS routed (76.6 ps at FF), the only
clock pins over the 60 ps limit; under the updated kit the ECO read
79.4 ps there and 61.2 ps on one root edge. The tree stage's wire model read
92 ps on that net, within about 3 ps of the routed edge or above it on the
other nets into gates, and 6 to 10 ps above it on the root's edges
(runs/clock-tree-1.2.rst). Three rules follow.

- The spine's last repeater is BUFx24 SLVT (``LEDA_TREE_SPINE_LAST``), and
  a second BUFx24 beside it, on the same input, drives half the root's
  drivers, cut by where their loads lie. Each repeater then carries about
  7 root drivers instead of 13, at the same depth.
- After the drivers are placed, every driver from level 3 up to the root
  whose estimated edge at any load is over 45 ps (``LEDA_TREE_SLEW_SPLIT``;
  M5 model, placement estimate, worst corner) is split in two, worst first:
  its loads are cut across the longer side of their box, and the second
  half gets a driver of the same cell beside the first. A level 3 driver's
  new half gets its own root driver beside its parent, on the spine's last
  edge, so that the parent's net keeps its loads; a root driver's new half
  stands in the bank. Every register keeps its depth. A split stands only
  where its own edge falls, the parent's net moves by at most 1 ps or stays
  within 50 ps (``LEDA_TREE_SLEW_ABOVE``), and the spine's last edge stays
  within its edge before or 50 ps; otherwise it is taken back. The 45 ps
  leaves room for two things measured on routed blocks: nets into gates
  read up to 7 ps above the model (attempt B-split), and the kit-update ECO
  reads 2 to 5 ps above the frozen block (the sign-off rehearsal on
  B-scan). Moving a split driver towards its loads, and hanging it on its
  parent's net, were both tried and raised the root's edges to 87 and
  104 ps in the model.
- The nets into the gates, and the nets of a gated subtree above its
  leaves, are trunk and get the trunk rule's double spacing (Trunk rule);
  the walk that finds the trunk passes the gates.

On attempt B-scan's placement 15 drivers are split (8 at level 3, 7 at the
root; attempt B-bank), the worst tree input edge on the model goes from
92.2 to 51.4 ps (a root edge to a single load, which the routed blocks read
6 to 10 ps lower), the spine's last edges read 47.0 ps, the insertion on the
model goes from 319.6 to 305.4 ps and the skew from 32.9 to 22.2 ps, and the
clock power at TT reads 4.22 mW against 3.93 mW without: the splits cost
about 0.3 mW (design review G1, G2).

Pads
^^^^

Balancing works top down as in release 1.1, but the rows at and above the
gates take no pad: a pad there toggles every cycle, and in release 1.1 the
251 pads, most of them in front of gate clones, drew 1.47 mW. A node of
those rows that is early passes its deficit to the rows below, where each
level 1 driver and leaf takes the pads it needs. Below a gate they toggle
only while the gate is open.

Enable timing
^^^^^^^^^^^^^

A clone's ``CLK`` now arrives two stages (the level 1 driver and the leaf,
about 60 to 70 ps at SS) ahead of its registers, instead of one. The
clock-gating setup at the clone is then about 1000 - 30 - 78 - 70 - 72 - 15
= 735 ps for the enable's logic and fanout, by the figures of Enable timing
above, against about 770 ps in release 1.1. The pads below a gate lead its
``CLK`` further, by up to about 70 ps where its subtree is early, which
leaves about 665 ps (design review G5). The enable fans out to fewer
clones (99 gates and clones in all, against 562). The flow repairs the
clock-gating checks with the rest of the block, and sign-off's timing of
both modes judges them. The hold check at a gate's ``ENA`` gains the same
two stages of clock lateness at the registers that launch the enable, so it
has more slack than in release 1.1.

Hold across gated groups and into the SRAMs
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Every register still sits at the same depth, and the balancing target, the
register skew limit (40 ps) and the SRAM branch and offsets are those of
release 1.1, so the hold windows between leaves and into the SRAMs are
judged as before: by the tree stage's hold repair with ``scan_en`` free, the
routed hold stage and sign-off at SS, TT and FF in both modes. A path from a
register of one gate to a register of another now runs between two
subtrees that part at level 3 or above instead of at a leaf, so the 5%
derate of each side's clock path covers about 130 ps more than in release
1.1, and the hold repair needs more buffers: the tree stage of attempt A
inserted 6,880 and that of attempt B 5,466, against 4,085 for release 1.1
(design review G6, runs/clock-tree-1.2.rst). Most of them protect scan
inputs, since the chains change gate every few flops. Stitching each gate's
flops together along the chains (``LEDA_SCAN_BY_GATE``, set in
``flow/config_gated.mk``) keeps most shift links inside one gate's
subtree: routed, attempt B-scan needs 2,159 hold buffers in all against
B's 5,727 and release 1.1's 4,509.

Scan shift
^^^^^^^^^^

In ``shift`` mode ``scan_en`` opens every gate through its ``SE`` pin, so
the subtrees below the gates carry the clock and the chains shift as
before. The scan shift simulation runs on the final netlist twice, once as
it stands and once with every gate's enable held low; the second run shows
that ``SE`` alone opens each gate and clone.

Checks of the netlist
^^^^^^^^^^^^^^^^^^^^^

The clones change the netlist after the RTL freeze, as in release 1.1, and
now buffers stand between a gate and its registers. The clone check
(``scripts/check_clones.py``) already follows buffers on the way from a
gate to its registers and from the clock port to a gate, so its rules hold
unchanged: each gate and its clones together drive, through buffers only,
exactly the registers the gate drove in the synthesized netlist. It must be
seen to fail on its broken copies on the release 1.2 netlist too, and
``make check-clones-fails`` now adds the faults that a gated subtree makes
possible: a gated register moved onto a leaf of the free registers, a gate
clocked from below another gate, and a buffer below one gate fed from
another gate's subtree (the last written only where buffers stand below the
gates). On release 1.1's netlists the check still passes and fails on each
of the five copies that apply there (design review G9).
Sign-off's equivalence, the four-state reset check, the floorplan check and
gate-level simulation judge the final netlist.

Vt of the tree cells
^^^^^^^^^^^^^^^^^^^^

The kit's Liberty (runs/tree-cells.rst) gives the choice. For a buffer at
20 to 40 fF the internal energy at equal delay is about even between SLVT
and LVT, and LVT saves leakage, which is about 1% of a clock buffer's power;
for the same cell, LVT takes about 25% less internal energy and 4 to 6 ps
more at SS (BUFx12f into 25 fF: 28.1 ps SLVT, 34.6 ps LVT). Below the gates
and at the free registers' leaves the cells switch most, relative to their
delay, and the insertion can take their LVT delay: the leaves and level 1
are LVT. Levels 3 and the root stay SLVT: LVT there as well saved 0.05 mW
more in the trials and put the insertion 14 ps later (attempt B-lvt of
runs/clock-tree-1.2.rst). The gates are SLVT: no LVT gate keeps the 43 ps
edge above about 26 fF. The balancing pads are BUFx6f, BUFx4f, BUFx3, BUFx5
and BUFx4 SLVT and BUFx4 LVT, the slowest (design review C15). This table
and ``flow/config_gated.mk`` name every Vt of the tree, so the layout and
the plan agree.

Power of the tree, release 1.2
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

An attempt is judged at the tree stage by ``make tree-trial``
(``flow/tree_trial.tcl``), which builds and balances its tree on the placed
database, and ``make clock-power`` (``flow/clock_power.tcl``), OpenSTA's
power at TT with each net below a gate toggling at that gate's open fraction
(``flow/gate_open.txt``, from the bench workload). That estimate reads 2.9%
above sign-off at the tree stage of release 1.1 (4.9% on release 1.0) and
within 0.2% of it on the routed blocks of releases 1.0 and 1.1
(runs/clock-power-model.rst).
On release 1.1's placement, the structure above (attempt B) reads 3.84 mW,
or 3.73 mW at sign-off's scale, against 8.08 mW for release 1.1's tree:
2.78 mW in the cells that toggle every cycle and 1.06 mW at and below the
gates (runs/clock-tree-1.2.rst). Routed, sign-off's power group reads
3.70 mW of clock power and 58.97 mW in all for attempt B, and 3.78 and
58.98 mW for B-scan, its scan order by gate: above release 1.0's 3.30 and
58.85 mW, so the target is not met. The splits that hold the slew limit
(Edges into the gates) add to it: B-split, with two, reads 3.82 mW and
59.00 mW in sign-off's power group on its routed block, and B-bank's tree, with fifteen and the second spine
repeater, 4.22 mW at the tree stage against 3.93 mW for B-scan's. The arithmetic of the least power that
reaches the registers within the tree targets, about 2.5 mW, is in the same
record.

Trunk rule
~~~~~~~~~~

Both trees put their trunk (every net of the tree that drives another tree
level; with the gates above the leaves, also every net into a gate and
every net of a gated subtree above its leaves) under a rule of double width
and double spacing. ASAP7's width tables
admit no double width on M2 to M7 (M4 and M5 take 0.024 or 0.120 um), so the
detailed router routes the trunk at the layers' own width with double
spacing, and only global routing reserves the double width. The SDC is read again
once the tree exists, so the port budgets count from the mean arrival at the
registers, and timing is repaired against it.

The hand-off views carry the tree's insertion as the clock pins'
``min_clock_tree_path`` and ``max_clock_tree_path``, and the integration guide
gives the mean arrival that the port budgets count from (378 ps at SS for
release 1.0, from sign-off). With the 1.1 tree the median register arrival
at the tree stage is about 275 ps at SS on the M5 model (attempt B), so the
chip's tree must deliver ``clk`` about 100 ps later than for release 1.0. No
views of a 1.1 block have been built, and the guide keeps the release 1.0
figures until they are.


Scan
~~~~

Scan replaces every flop by its SDFH twin after floorplanning, and stitches
nine chains by location after global placement: chains 0 to 7 on ``clk``
(1,309 or 1,310 flops each) and chain 8 on ``cfg_clk`` (84 flops). No chain
needs a lockup latch, because each chain is on one clock, and the skew between
the leaves of the release 1.1 tree (at most about 30 ps at FF in attempt B) is
small against the 10 ns shift period. Hold on the shift links is met by
buffers. The chains are cut before the gate clones exist and change gated
group every 3.3 flops on average, so most links join two leaves, and the tree
stage repairs them with ``scan_en`` free (Hold across leaves). Chains
re-ordered by leaf were tried at the tree stage (planning run p4 of
runs/clock-tree-1.1.rst) and gave 3,521 leaves, so they were dropped. The
``clk`` flops are cut into eight stripes of equal count from west to east, and
each stripe is walked in bands of 2.16 um. ``scripts/scan_shift.py`` shifts a
pattern through every chain of the placed netlist.
