Clock-gate stage at FF: the flow against sign-off
==================================================

Sign-off reads some clock gates about 17 ps slower at FF than the flow does
(doc/design_review.rst, C16). On attempt E, the gate clone
``u_turbo_encoder.writer.gate_low01.icg_clone9`` took 11.8 ps in the flow and
28.7 ps in sign-off. The routed hold stage covers the gap with a 15 ps port
margin on input-port paths into gated registers (``flow/port_hold.tcl``),
which cost the frozen block of release 1.1 its 137 ``leda_port_hold_*``
buffers. This record traces the gap term by term on release 1.1's frozen
block, finds its cause in how the flow reads parasitics, and gives the fix.

What was run
------------

``make ff-gate-trace`` at commit a2d182d (``flow/ff_gate_trace.tcl``,
``scripts/ff_gate_compare.py`` and ``flow/ff_gate_trace.mk``), in a clean
export of that commit, with ``FF_TRACE_FROM`` naming the flow results of the
release 1.1 build folder and ``FF_TRACE_SIGNOFF`` naming its sign-off output
for ``leda_sic``. It times the frozen block's routed database at FF in three
OpenROAD sessions, one after the other at 4 threads (119, 151 and 100 s), and
writes, for each of the 562 clock gates and clones, the terms of its stage:
the wire from the driver of its CLK net to CLK, the input slew at CLK, the
CLK ^ -> GCLK ^ arc with its table indices, the load at GCLK and the derate.
It also writes the FF hold slack of every input-port path into a gated
register within 60 ps, and the full path of ``scan_in[7]`` into
``u_turbo_encoder.writer.y0_low[121]/SI``. ``make ff-gate-trace-fails``
shows each session stopping on an unknown side, a sign-off script that names
no Liberty and a missing SPEF, and the comparison stopping on a missing
gate, a short line, a side without port ends and a missing side.

.. list-table::
   :header-rows: 1

   * - Session
     - Liberty
     - Parasitics
     - How it is loaded
   * - ``flow``
     - the flow's ``SLOW_LIB_FILES`` and ``FAST_LIB_FILES`` (kit files,
       three Vts, the macros' typical views), read by ORFS's
       ``read_liberty.tcl`` into the corners ``slow`` and ``fast``
     - ``6_final.spef``, one ``read_spef`` with no corner named
     - as ``flow/eco_hold.tcl`` loads its session, under the ORFS run
       target: database, SPEF, ``constraints/leda_sic_func.sdc``,
       ``setRC.tcl``, propagated clocks
   * - ``proposed``
     - as ``flow``
     - ``6_final.spef``, read once for each corner (``read_spef -corner``)
     - as ``flow``
   * - ``signoff``
     - the files that sign-off's FF session names in its
       ``timing/func/FF/sta.tcl``: the kit's FF files of AO, INVBUF, OA and
       SIMPLE for RVT, LVT and SLVT, sign-off's own copies of the three SEQ
       FF files (``liberty/`` in its output folder), the macros' typical views
     - sign-off's ``parasitics/FF.spef``
     - one corner; sign-off's ``layout/final.odb``, the same SDC, propagated
       clocks

Sign-off's ``layout/final.odb`` is byte for byte the flow's ``6_final.odb``,
and its ``FF.spef`` is the flow's ``6_final.spef`` but for the date line, so
the three sessions time the same database with the same extracted wires. The
SDC has not changed since bb780fb. The ``signoff`` session reproduces
sign-off's own figures: worst hold at FF +1.89 ps (sign-off's slack group:
+1.9 ps) and ``scan_in[7]`` into ``y0_low[121]/SI`` +8.65 ps, the value in
its ``sta.tsv``. Sign-off's reports were read only for these figures and
for the files that it loaded.

The gate clone
--------------

``writer.gate_low01.icg_clone9`` is in release 1.1's block, an
``ICGx8DC_ASAP7_75t_SL`` behind ``clk_tree_l1_9``, driving 19 registers. The
terms at FF, on the capture (late) edge that a hold check uses:

.. list-table::
   :header-rows: 1

   * - Term
     - Flow
     - Sign-off
   * - Liberty file and cell
     - ``asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib`` (kit),
       ``ICGx8DC_ASAP7_75t_SL``
     - the same file name (sign-off's copy), the same cell
   * - Arc
     - CLK ^ -> GCLK ^, ``cell_rise``
     - the same table
   * - Table indices (slew ps / load fF)
     - 10, 20 / 5.76, 11.52
     - 40, 80 / 11.52, 23.04
   * - CLK net (``clk_tree_l1_9_net``): pins + wire
     - 28.26 + 0.00 fF
     - 28.26 + 2.71 fF
   * - Wire delay, ``clk_tree_l1_9/Y`` to CLK
     - 0.00 ps
     - 14.96 ps
   * - Input slew at CLK
     - 17.96 ps
     - 48.11 ps
   * - Load at GCLK: pins + wire (from the SPEF)
     - 10.25 + 3.41 fF
     - 10.25 + 4.87 fF
   * - Effective load at GCLK
     - 10.61 fF
     - 11.93 fF
   * - Table value
     - 11.30 ps
     - 13.19 ps
   * - Derate (SDC, late)
     - 1.05
     - 1.05
   * - CLK -> GCLK, derated
     - 11.87 ps
     - 13.85 ps
   * - Stage, ``clk_tree_l1_9/Y`` to GCLK
     - 11.87 ps
     - 28.81 ps

The 16.94 ps between them is 14.96 ps of wire into CLK that the flow does not
see, 1.57 ps from the slower edge at CLK and 0.41 ps from the larger load at
GCLK (the table interpolated by hand at 48.11 ps and 10.61 fF, 12.80 ps,
between the two sessions' points, times 1.05). The
Liberty term is zero: both read the same ``cell_rise`` table, and sign-off's
SEQ copies differ from the kit's only in the ``when`` of the first falling
CLK -> GCLK arc of each ICG cell, which a rising edge does not use. The
derates are the SDC's 0.95 and 1.05 in both. The 28.7 and 11.8 ps read on
attempt E match this stage, wire included (E was not traced again). The
``proposed`` session reads every term as sign-off does, 28.81 ps.

The gate with the largest difference in release 1.1 is
``u_grid_store.stream[0].u_port_gate.icg``, 19.83 ps: 0.00 against 17.74 ps
of wire from ``clk_tree_l1_10`` (35.33 fF of pins, 4.94 fF of wire), 20.25
against 56.80 ps at CLK, and 11.63 against 13.72 ps on the arc. It clocks
``u_grid_store.stream[0].port_data_q``, the port registers of the grid
stream, whose paths from ``grid_data`` show the largest gap below.

Over all 562 gates (``report.txt`` of the run)::

    stage difference, sign-off less flow: largest 19.83 ps (u_grid_store.stream[0].u_port_gate.icg), smallest 0.40 ps
      gates more than 1 ps apart: 404
      gates more than 5 ps apart: 306
      gates more than 10 ps apart: 121
      gates whose CLK net has no wire at fast in the flow and has one in sign-off: 526
    stage difference, sign-off less proposed: largest 0.00 ps

Cause
-----

The flow's sessions hold both corners, and the routed hold stage reads its
SPEF once with no corner named (``flow/eco_hold.tcl``, line 53,
``read_spef $spef``). In such a session the slow corner holds the extracted
wires and the fast corner does not::

    flow: 109807 of 111272 nets with another wire capacitance at fast than at slow, 66757 of them with none at fast
    proposed: 0 of 111272 nets with another wire capacitance at fast than at slow, 0 of them with none at fast

On the three nets checked by hand, the wire capacitance that the fast corner
reads is the SPEF's wire plus the SS pin capacitance less the FF pin
capacitance, and zero where that is negative: ``clk_tree_l1_9_net`` 2.71 +
23.75 - 28.26 fF, read as 0; ``clk_pin_buffer_net`` 9.13 + 2.34 - 2.83 =
8.64 fF, read as 8.64 fF; the clone's GCLK net 4.87 + 8.78 - 10.25 = 3.39 fF,
read as 3.41 fF. This fits a net model reduced once with the slow corner's
pin loads and shared by the fast corner, but the tool's source was not read.
A clock net that drives clock gates and buffers, whose FF pin loads exceed
their SS ones by more than the wire, loses its wire at FF entirely, with its
delay and the slew it adds. Those are the clock gates' CLK nets: 526 of 562
read no wire at FF in the flow.

The buffers above the gates lose less. On the clone's clock path each
buffer stage above ``clk_tree_l1_9`` (its input wire and the cell) reads 0.3
to 2.6 ps shorter in the flow, and the stage of ``clk_tree_l1_9`` 3.05 ps
longer, since in the flow it drives its 28 fF of pins with no wire
resistance between. The clock reaches ``clk_tree_l1_9/Y`` 5.10 ps earlier in
the flow (154.61 against 159.71 ps).
SS is untouched: the worst setup at SS reads +57.40 ps in both flow
sessions, as in sign-off.

The same single read is in ``flow/eco.tcl`` (line 35, ``read_spef``
of ``5_4_eco.spef``), whose FF hold swaps therefore see the same fast corner,
and in ORFS's final report, whose FF figures are read the same way. The
kit-update ECO's scripts already read the SPEF once for each corner
(``flow/eco_kit_edit.tcl``, ``flow/eco_kit_extract.tcl``).

Effect on the port paths
------------------------

The port budgets count from a reference register's clock arrival, so a port
path into a register behind a gate whose stage the flow reads short reads
too much hold slack in the flow. On release 1.1's block, over the 327 gated
input-port ends within 60 ps::

    gated input-port hold, flow less sign-off, 327 ends in both: largest +13.32 ps (u_grid_store.stream[0].port_data_q[16]$_DFF_P_/D), smallest -3.38 ps (u_grid_store.stream[1].port_data_q[45]$_DFF_P_/D)
    gated input-port hold, proposed less sign-off, 327 ends in both: largest -0.07 ps (u_sequencer.cb_beat_data[6]$_DFF_P_/D), smallest -0.07 ps (u_grid_store.stream[0].port_data_q[107]$_DFF_P_/D)

The path of ``scan_in[7]`` into ``y0_low[121]/SI`` shows how the gate
stage reaches the budget (arrival times in ps at FF, from the sessions' full
path reports):

.. list-table::
   :header-rows: 1

   * - Term
     - Flow
     - Sign-off
     - Difference
   * - Reference register's clock (launch, early)
     - 138.01 (``antenna1.high_q[0]``)
     - 149.42 (``demap.llr_value[1][24]``)
     - +11.41
   * - Port to ``SI``, through its input buffer and two port buffers
     - 62.30
     - 62.94
     - +0.64
   * - ``clk_tree_l1_9/Y`` (capture, late)
     - 154.61
     - 159.71
     - +5.10
   * - Clone stage to GCLK
     - 11.87
     - 28.81
     - +16.94
   * - Wire to ``y0_low[121]/CLK``
     - 1.32
     - 1.46
     - +0.14
   * - Library hold time
     - 5.38
     - 5.73
     - +0.35
   * - Hold slack
     - +19.14
     - +8.65
     - -10.49

.. list-table::
   :header-rows: 1

   * - FF hold (ps)
     - Flow
     - Proposed
     - Sign-off
   * - Worst endpoint
     - +3.20
     - +1.89
     - +1.89
   * - ``scan_in[7]`` to ``y0_low[121]/SI``
     - +19.14
     - +8.58
     - +8.65
   * - ``grid_data[16]`` to ``stream[0].port_data_q[16]/D``
     - +28.60
     - +15.21
     - +15.28

With the SPEF read for each corner, every gated port end reads 0.07 ps below
sign-off. The offset is the same on all 327 ends because it lies in the
reference register, not in a gate: with both corners loaded, the SDC's
``at_mean_arrival`` chooses ``u_datapath.lane[0].antenna0.h_capture[17]``,
and sign-off, with FF alone, ``u_datapath.lane[0].demap.llr_value[1][24]``.

Fix
---

Read the routed parasitics once for each corner where the flow's two-corner
sessions read them:

- ``flow/eco_hold.tcl``, line 53: ``read_spef $spef`` becomes
  ``foreach corner $::env(CORNERS) { read_spef -corner $corner $spef }``,
  before ``read_sdc`` as now, so that the reference register is chosen on
  the corrected timing.
- ``flow/eco.tcl``, line 35: the same for ``5_4_eco.spef``.

With that, the port margin that the trace still asks for is 0 ps: the
proposed session reads every gate's stage as sign-off does and every gated
port end 0.07 ps below it. ``set ::leda::port_hold_margin 15.0``
(``flow/port_hold.tcl``, line 26) can then be 0. The routed hold stage's own
3 ps margin (``LEDA_ECO_BUFFER_MARGIN``) stays, since it covers what this
trace does not: the stage times the database before its buffers, whose split
nets have no parasitics in the session, and routes every signal net again
afterwards.

What was not run
----------------

- The fix was not applied and no block was built with it. How many of the
  137 port buffers and 10 hold buffers a fixed stage would insert, and the
  frozen block's hold at FF then, are not measured.
- The trace reads the frozen block's final database and SPEF, not the
  routed hold stage's own input (its database before the buffers and
  ``5_4_eco.spef``, which the stage's output replaced).
- Only the functional mode at FF was traced. TT, which the flow does not
  load, and the shift mode were not.
- The mechanism inside the timer is inferred from the three nets above.
- Memory: a trace session that holds the SPEF once for each corner peaked
  at 2.79 GB against 2.65 GB with one read (resident set, polled every 2 s);
  the routed hold stage's own session was not measured.
