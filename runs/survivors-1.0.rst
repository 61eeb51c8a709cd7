Surviving mutants of release 1.0
================================

Sign-off's mutant group on the release run (commit 95b5e44,
runs/release-1.0.rst) caught 26 of 30 mutants of the draw over all modules
and 18 of 20 of the control draw. With the bench of 19b05a7, which holds the
block idle in windows, ``make release`` on the release run's build caught 27
of 30 and 18 of 20 (survivors 10, 15 and 30, and 94 and 108). This record
settles three survivors: mutant 10 of the first draw and mutants 94 and 108
of the control draw. Each is shown to be unreachable, so no test can catch
it, and neither the bench nor the RTL was changed. Survivors 15 and 30 are
not treated here (see the README's open items).

The scripts and proofs below ran in a checkout of f463e8a with the build
folder ``build/formal``. Its RTL differs from that of 95b5e44 only in
simulation-only guards around the checks, which synthesis does not read, so
the lines named by sign-off moved (``rtl/turbo_encoder.sv`` line 212 is now
224, ``rtl/llr_packer.sv`` line 179 is now 191) and the logic did not. The
proofs of ``make prove-packer`` and the task ``sequencer`` of
``make prove-sequencer`` were also run once on the RTL of 95b5e44 and passed
there too (table below).

What was run
------------

.. list-table::
   :header-rows: 1

   * - Command
     - What it checks
     - Result
     - Wall time
   * - ``python3 scripts/mutant_rows.py``
     - rows_low of every legal K with and without enc_k[3] stuck at 0
     - exit 0, no legal K reaches the mutant
     - 0.4 s
   * - ``python3 scripts/mutant_rows.py --constant 31``
     - the same with a wrong adder constant
     - exit 1, 127 legal sizes disagree with the model, as it should
     - 0.4 s
   * - ``make prove-sequencer``
     - the encoder starts only with a legal K, a running allocation never has
       the reserved modulation, both reached by cover
     - PASS (abc pdr, 12 s; cover 3 s)
     - 14 s
   * - ``make prove-sequencer-fails``
     - the same two checks in every cycle
     - FAIL at step 3 on ``legal_size_at_start``, as it should
     - 1 s
   * - ``make prove-packer``
     - write_count never reaches 2 at LANES = 2, for the packer alone
       (``packer``) and for the sequencer and datapath with nothing assumed
       (``system``)
     - PASS, both by k-induction (smtbmc yices)
     - 4 min 10 s (5 min 23 s on an earlier run)
   * - ``make prove-packer-fails``
     - the packer with the modulation assumption removed, and the system at
       LANES = 3
     - FAIL at steps 5 and 51 on ``one_beat_at_most``, as it should
     - 1 min 55 s
   * - ``sby`` tasks ``packer`` and ``system`` on the RTL of 95b5e44
     - the same proofs, with the RTL's own checks removed
     - PASS, PASS
     - 2 s, 5 min 41 s

The make targets are in ``formal/formal.mk``. Each runs ``sby`` on
``formal/llr_packer_two_beats.sby`` or ``formal/alloc_sequencer_checks.sby``
and passes only if every task it names ends with the status it expects. A
``FAIL`` must also name the expected assertion. A task that ends with no
status fails the target.

Mutant 10: the row count with enc_k[3] stuck at 0
-------------------------------------------------

The encoder places the first bit of y0 after its padding rows::

    assign rows_low = 3'((enc_k[7:0] + 8'd35) >> 5);
    assign pad_rows = 3'd0 - rows_low;

The mutant forces bit 3 of the adder's operand to 0. The net is named
``u_cb_readout.enc_k`` in the flattened netlist, but the mutation is on the
one adder in ``u_turbo_encoder``. ``enc_k`` is the descriptor's K, bits 12:0
of its first beat (``load_k`` in ``rtl/alloc_sequencer.sv``). Because 256 is
a multiple of 32, rows_low is R mod 8 with R = ceil((K + 4) / 32), the row
count of the sub-block interleaver, and pad_rows is the s0 = (-R) mod 8 of
the specification's memory layout.

Write b = K mod 32. Since 35 = 32 + 3, rows_low is K[7:5] + 1 + (1 if b + 3
reaches 32), modulo 8, so it depends on b only through b >= 29. Clearing bit
3 changes that only for b = 29, 30 and 31. The legal sizes of 3GPP TS 36.212,
Table 5.1.3-3, are multiples of 8, so b is 0, 8, 16 or 24, and with bit 3
cleared it is 0, 0, 16 or 16. The sum then lies between 32 and 63 in every
case, and rows_low does not change. ``scripts/mutant_rows.py`` does this
over every value::

    188 legal sizes, the same in legal_size and the model
    rows_low = R mod 8 and pad_rows = (-R) mod 8 at all 188 legal sizes, R = ceil((K + 4) / 32) from the model
    enc_k[3] stuck at 0: rows_low changes at 768 of the 8192 values of enc_k, those with K mod 32 in [29, 30, 31]
    enc_k[3] stuck at 0: legal sizes with a different rows_low: 0
    RESULT mutant_rows: enc_k[3] stuck at 0 reaches no legal size; the mutant is unreachable

The script reads the sum from ``rtl/turbo_encoder.sv``, the legal sizes from
the sequencer's ``legal_size`` function and from the model's table, and
fails unless the two lists agree and its rows_low equals the model's R mod 8
at every legal size. With ``--constant 31`` it stops with
``FAIL: rows_low disagrees with the model's R mod 8 at 127 legal sizes,
first K = 64``, and ``--extra-k 61`` fails the list comparison.

An illegal K does reach the adder. After a reset ``enc_k`` holds whatever
the descriptor register took while the reset held its clock gate open, and a
discarded descriptor leaves its K there. The every-cycle form of the check
fails at step 3, just after the first reset. The encoder reads pad_rows
only with ``enc_start`` (``rtl/subblock_writer.sv``:
``if (start) ... row_phase <= pad_rows;``), and ``make prove-sequencer``
proves that ``enc_start`` comes only with a legal ``enc_k``, for every input
of the sequencer. So the mutant changes no register.

The bench loads 33 cases. It encodes 21 sizes (40, 56, 112, 144, 152, 160,
248, 320, 424, 432, 496, 512, 704, 960, 1,536, 2,048, 3,072, 5,312, 5,568,
5,632 and 6,144), and seven cases are discarded, among them ``bad_k`` with
K = 41. No case could catch the mutant, since no legal K reaches it.

Verdict: unreachable.

Mutants 94 and 108: the second write enable of FIFO entries 12 and 8
--------------------------------------------------------------------

Each FIFO entry of the packer has its own clock gate, opened by::

    assign first = write_count != 2'd0 && int'(write_pointer) == e;
    assign second = write_count == 2'd2 && int'(advance(write_pointer, 1)) == e;

Both mutants invert the pointer comparison of ``second``, in entry 12 and in
entry 8. The term is ANDed with ``write_count == 2'd2``, so the mutants act
only in a cycle in which the packer writes two beats.

At LANES = 2 a group brings at most 6 pairs (two REs of 64QAM, 3 pairs
each), and at most 5 pairs are held from the previous group, so at most 11
pairs meet and one beat of 6 pairs is cut. Two beats need 12. Only the
reserved modulation code 3 would give 4 pairs per RE and 8 per group. The
proofs show that this never happens:

- ``packer``: ``rtl/llr_packer.sv`` alone at LANES = 2 and its FIFO depth of
  15, every input free but one assumption, that no group arrives while
  ``cfg_mod`` is 3. The assumption is quoted from the instantiating RTL in
  ``formal/llr_packer_two_beats.sv``. It is proved by k-induction in 8 solver
  steps. Without it (``packer_any_modulation``) the check fails at step 5:
  one lane of 4 pairs, then two lanes of 8, and 4 + 8 = 12.
- ``system``: ``alloc_sequencer`` and ``cancel_datapath`` (lanes, combiners,
  demappers and the packer) connected as in ``rtl/leda_sic.sv``, with every
  other input free (the descriptor stream, the register file's set, the grid
  store's and the readout's handshakes, ``llr_ready`` and the core reset)
  and nothing assumed. The LLR values are left free (a cut point on
  ``u_datapath.llr``), which can only add behaviours. The property is
  proved by k-induction in 8 solver steps, together with 63 invariants that
  make it inductive. They tie the groups in flight, the FIFO pointers, the
  last-beat flags and the credit counter to the sequencer's states.

The invariants are proved with the property, not assumed. Three of them
check rules of the specification's Sequencing section: from the issue to the
output register the credit counter is short by exactly the LLRs held, with
the final group's padding once it is issued (``credits_issuing``,
``credits_closing``), and in RUN_IDLE the datapath and the packer are empty
(``idle_empty``).

At LANES = 3 the same system fails (``system_three_lanes``, abc bmc3, step
51, about 25 cycles after reset): a 64QAM allocation issues groups of 9
pairs, 3 are held after the first, and 3 + 9 = 12 gives two beats. For that
task the 63 invariants are removed (``chformal``) and the memories are
mapped to flops, so that the bounded search finds the trace in seconds and
its witness can be converted.

Verdict: unreachable at LANES = 2, the release's value. At LANES = 3 two
beats are written in one cycle, so these mutants would be live there.
Sign-off's bench has no LANES = 3 run; ``make bench-lanes3`` runs the bench
on a LANES = 3 copy of the RTL in CI, and these mutants were not run there.

What the proofs rely on
-----------------------

- Every proof reads the RTL with ``SYNTHESIS`` defined, as the flow's
  synthesis does. It says nothing about the netlist, which sign-off's
  equivalence check compares with the RTL.
- The clock gate cell is modelled from its Liberty function (a latch open
  while CLK is low takes ENA | SE, and GCLK is CLK and the latch), in
  ``formal/clock_gate_cell.sv``. The clock toggles on every solver step, so
  a cycle is two steps and 8 steps are 4 cycles. Free inputs may change on
  any step.
- ``scan_en`` is held at 0. The shift mode is not covered.
- Each check starts after the first rising edge of ``clk`` with the core
  reset asserted. The state before any reset is not covered.
- The sequencer's proof uses the fact that its clock gates open in reset, so
  that ``load_cb_beats`` always holds a value of at most 128 (the invariant
  ``cb_beats_range``). That keeps the 8-bit ``last_index`` from wrapping to
  0, which would let a packet with ``dec_last`` on its first descriptor beat
  through the length check.

Weaknesses and what did not finish
----------------------------------

- The cross-check of ``scripts/mutant_rows.py`` pins the adder constant only
  to the range 32 to 39. Every constant in that range gives the same
  rows_low at every legal K, because legal sizes are multiples of 8.
- The system proof was decided by the installed Yices only. The same task on
  smtbmc with z3 was stopped after 33 minutes in the induction step with no
  result. The sums in the proof are at most 32 bits wide.
- Before the invariants were written, abc pdr ran on the system harness for
  about 30 minutes without a result and was stopped.
- The task ``system_three_lanes`` is not the proving harness exactly: it
  drops the 63 invariants and maps the memories to flops. With the
  memories left in, ``yosys-witness`` stopped with an assertion while
  converting the abc bmc3 trace, and the task ended in ERROR.
- The bench at f463e8a is not the one the release run simulated (the idle
  windows came later), but its case list and ``tests/cases`` are unchanged
  since 95b5e44.
