Readout rate of small code blocks
=================================

The cancel phase issues LANES REs per cycle only while the circular-buffer
readout delivers 2 LANES bits of w per cycle. For small code blocks it
cannot, because a column of v0 holds only R = ceil((K + 4) / 32) bits and
the readout spends a cycle on every word of a column (specification, Rate
matching and Memory layout). This record measures the rate at every legal
K, at LANES = 2 and 3, and explains the ranges from the layout of
``rm_buffer``.

In short, LANES = 2 runs at full rate from K = 128 up. LANES = 3 runs at
full rate for K of 192 to 248, 376 to 504 and 576 and above. The slowest
rate is 0.689 REs per cycle, at K = 40, at both LANES values.

Runs and commands
-----------------

You run the sweep with::

    make readout-rate

which calls ``scripts/readout_rate.py``. It builds the testbench
``tests/readout_rate_tb.cpp`` with Verilator on the RTL files that
design.json lists, once with ``-GLANES=2`` and once with ``-GLANES=3``, and
with the SRAM and clock gate models that the project's other checks write
from the kit. The C++ is compiled at ``-O2`` (``-O1`` for the slow paths).
Both sweeps then run side by side, and the script prints the ranges.

For each legal K of the interface guide (Decoded-bit packets), each rv of 0
to 3 and Ncb = Kpi and 3 Kpi, the testbench sends one allocation of 2,048
REs on carrier 0, which keeps its reset defaults (QPSK near). The grid and
channel packets go first, then the ``dec`` packet, with ``llr_ready`` held
high and every input valid. The next allocation starts after the last LLR
beat. The span of an allocation is the cycle of its last LLR beat transfer
less the cycle of its first, 1,022 cycles at LANES = 2 and 682 at LANES = 3
when nothing stalls. A K is at full rate when every one of its eight spans
is within 1% of N_RE / LANES cycles (1,034.2 and 689.5 cycles).

The script fails, with a ``FAIL readout_rate`` line, on a missing tool, a
failed build, a sweep that exits with an error or runs past its time-out,
an output line that it cannot parse, a CONTROL read-back other than 1, an
ERROR flag, an ALLOC_COUNT that differs from the allocations sent, an
allocation without exactly 342 LLR beats, and a legal K, rv or Ncb missing
from the sweep. ``python3 scripts/readout_rate.py --fails`` runs the
testbench without K = 6,144 and with 2,040 REs at K = 40. At cd7c778 it
reported all eight K = 40 runs and the missing size at each LANES value,
and exited with status 1::

      LANES = 2: K=40 rv=0 Ncb=64: 340 LLR beats, expected 342
      ...
      LANES = 2: K=40 rv=3 Ncb=192: 340 LLR beats, expected 342
      LANES = 2: code-block sizes missing or incomplete: 6144
      ...
      LANES = 3: code-block sizes missing or incomplete: 6144
    FAIL readout_rate: 2 of 2 sweeps failed, the first: LANES = 2: K=40 rv=0 Ncb=64: 340 LLR beats, expected 342

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - RTL
     - commit cd7c778, the RTL files and their list in design.json as committed
   * - Tools
     - Verilator 5.046, g++ 12.4.0, GNU Make 4.4.1, Python 3.11.7
   * - Run time
     - 35 s for ``make readout-rate`` (both builds, then both sweeps of 12.4 s
       side by side), two compile jobs
   * - Runs
     - 1,504 allocations at each LANES value (188 K, 4 rv, 2 Ncb), every one
       with 342 LLR beats, ERROR 0 and ALLOC_COUNT 1,504

Results
-------

``make readout-rate`` at cd7c778 printed::

    LANES = 2: full rate 1024.0 cycles, 1% line 1034.2 cycles
      full rate K: 128-6144
      below full rate K: 40-120
      slowest: 0.689 REs per cycle (2971 cycles) at K = 40, rv = 0, Ncb = 64
    LANES = 3: full rate 682.7 cycles, 1% line 689.5 cycles
      full rate K: 192-248, 376-504, 576-6144
      below full rate K: 40-184, 256-368, 512-560
      slowest: 0.689 REs per cycle (2971 cycles) at K = 40, rv = 0, Ncb = 64
    PASS readout_rate: 188 code-block sizes, rv 0 to 3, Ncb = Kpi and 3 Kpi at LANES = 2 and 3 (35 s)

.. list-table:: Code-block sizes by rate, every rv and both Ncb values
   :header-rows: 1

   * - LANES
     - Full rate (K)
     - Below full rate (K)
     - Slowest rate
   * - 2
     - 128 to 6,144
     - 40 to 120
     - 0.689 REs per cycle, K = 40, rv 0 to 3, Ncb = Kpi (2,971 cycles)
   * - 3
     - 192 to 248, 376 to 504, 576 to 6,144
     - 40 to 184, 256 to 368, 512 to 560
     - 0.689 REs per cycle, K = 40, rv 0 to 3, Ncb = Kpi (2,971 cycles)

Above K = 1,024 every span is 1,022 cycles at LANES = 2 and 682 at LANES =
3. Up to K = 120 both sweeps give the same span at Ncb = Kpi, because the
walk through ``rm_buffer`` and not the lanes sets the rate. The CSV output of
both sweeps is in ``build/readout_rate/sweep2.csv`` and ``sweep3.csv``.

Cause in the rm_buffer layout
-----------------------------

The readout walks ``rm_buffer`` one chunk per cycle. A chunk is one word of
one column, up to 8 rows of v0 or up to 4 rows of both v1 and v2, and the
walk spends its cycle on it whether the chunk is read or skipped. A column
of v0 takes n0 = (R + s0) / 8 chunks, with s0 = (-R) mod 8 padding rows,
and carries R bits, or R - 1 in the ND = 32 R - (K + 4) columns that hold a
dummy. Over the 32 columns the v0 region therefore gives (K + 4) / (32 n0)
bits of w per chunk. At Ncb = Kpi the walk never leaves v0, and the lanes
run at full rate where this mean is at least 2 LANES bits (4 at LANES = 2,
6 at LANES = 3). Below that the span is about 2 N_RE / ((K + 4) / (32 n0))
cycles, for example 2,979 at K = 40 against 2,971 measured. This mean puts
every K of both sweeps on the side of the 1% line where it was measured,
except K = 376 at LANES = 3.

Each step of n0 drops the mean, which is why LANES = 3 has three separate
full-rate ranges. At LANES = 2 only n0 = 1 falls short, up to K = 120. From
n0 = 4 (K = 768) the mean stays above 6 bits.

.. list-table:: v0 bits per chunk against the spans of ``make readout-rate`` at cd7c778
   :header-rows: 1

   * - LANES
     - K
     - R
     - s0
     - ND
     - n0
     - v0 bits per chunk
     - Span, Ncb = Kpi
     - Span, Ncb = 3 Kpi
     - Rate
   * - 2
     - 120
     - 4
     - 4
     - 4
     - 1
     - 3.875
     - 1,055
     - 1,022 to 1,024
     - below
   * - 2
     - 128
     - 5
     - 3
     - 28
     - 1
     - 4.125
     - 1,022
     - 1,022 to 1,024
     - full
   * - 2
     - 256
     - 9
     - 7
     - 28
     - 2
     - 4.062
     - 1,022
     - 1,022
     - full
   * - 3
     - 184
     - 6
     - 2
     - 4
     - 1
     - 5.875
     - 697
     - 696 to 697
     - below
   * - 3
     - 192
     - 7
     - 1
     - 28
     - 1
     - 6.125
     - 682
     - 682 to 683
     - full
   * - 3
     - 256
     - 9
     - 7
     - 28
     - 2
     - 4.062
     - 1,007
     - 836 to 847
     - below
   * - 3
     - 368
     - 12
     - 4
     - 12
     - 2
     - 5.812
     - 704
     - 685 to 690
     - below
   * - 3
     - 376
     - 12
     - 4
     - 4
     - 2
     - 5.938
     - 689
     - 682
     - full
   * - 3
     - 384
     - 13
     - 3
     - 28
     - 2
     - 6.062
     - 682
     - 682
     - full
   * - 3
     - 512
     - 17
     - 7
     - 28
     - 3
     - 5.375
     - 761
     - 704 to 712
     - below
   * - 3
     - 560
     - 18
     - 6
     - 12
     - 3
     - 5.875
     - 697
     - 684 to 688
     - below
   * - 3
     - 576
     - 19
     - 5
     - 28
     - 3
     - 6.042
     - 682
     - 682
     - full
   * - 3
     - 768
     - 25
     - 7
     - 28
     - 4
     - 6.031
     - 682
     - 682
     - full

K = 376 at LANES = 3 is in a full-rate range although it does not meet the
mean. At 5.938 bits per chunk its span at Ncb = Kpi is 689 cycles,
0.93% above 682.7 and inside the 1% line, so it counts as full rate.

Bit buffer at Ncb = 3 Kpi
~~~~~~~~~~~~~~~~~~~~~~~~~

At Ncb = 3 Kpi each lap of the walk also crosses v1 and v2, where a column
takes n1 = (R + s1) / 4 chunks and a chunk carries up to 8 bits. Reads are
issued while at most 20 bits (LANES = 2) or 28 bits (LANES = 3) are held in
``cb_readout``'s bit buffer of 28 or 36 bits, or on their way to it. Where
v1 and v2 carry more than 2 LANES bits per chunk, the buffer is close to
full when the walk enters v0, and its bits carry the lanes through a short
deficit there. Three sizes whose v0 mean falls short therefore stay within
the 1% line at Ncb = 3 Kpi:

- K = 120 at LANES = 2 is 4 bits short per lap of v0, 1,055 cycles at Ncb
  = Kpi and 1,022 to 1,024 at Ncb = 3 Kpi.
- K = 376 at LANES = 3 is 4 bits short per lap, 689 cycles at Ncb = Kpi and
  682 at Ncb = 3 Kpi.
- K = 560 at LANES = 3 is 12 bits short per lap, 697 cycles at Ncb = Kpi
  and 684 to 688 at Ncb = 3 Kpi.

The buffer covers only a small deficit. K = 368 at LANES = 3 is also 12
bits short per lap, but its laps are shorter, so the deficit comes 3.7 times
in the 4,096 bits of an allocation (laps of 3 (K + 4) bits) against 2.4
times at K = 560. Its worst span at Ncb = 3 Kpi is 690 cycles, just over
the line, and the model described below puts both sizes on their measured
sides. K = 112 at LANES = 2, 12
bits short with the smaller buffer, runs at 1,040 to 1,049 cycles. K = 184
at LANES = 3 gains nothing, because v1 and v2 carry only 5.875 bits per
chunk there as well.

What was measured and what was not
----------------------------------

Every span, range and rate above is from the ``make readout-rate`` run at
cd7c778. The bits per chunk, the deficits per lap and the lap counts are
computed from the layout in the specification, Memory layout. The
explanation was also tried against a chunk-level model of the walk, its
bit buffer and the group output, written in Python and not part of the
repository. On the same sweep its spans were 1 to 10 cycles below the
measured ones at LANES = 2 and exactly 1 cycle below at LANES = 3. With that
one cycle added, it put every run on the measured side of the 1% line
except one (K = 112, rv = 2, Ncb = 384 at LANES = 2, 1,040 cycles measured
against 1,034 by the model). Those
figures come from the model alone and are not reproduced by ``make
readout-rate``.

Not run: 16QAM and 64QAM near (at LANES = 3, 64QAM is held to two groups
in three cycles by the packer's credits in any case, as the specification
states in Sequencing), allocations of other sizes than 2,048 REs, Ncb
between Kpi and 3 Kpi, and ``llr_ready`` low.
