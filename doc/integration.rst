Leda-SIC integration guide
==========================

Leda-SIC, the superposition cancellation engine of the modem, is delivered
as one hard block, ``leda_sic``. It is one flat level on ASAP7 of 269.892 x
192.780 um with seven fakeram SRAM macros inside, clocked at 1.0 GHz on
``clk`` and 100 MHz on ``cfg_clk``. It takes received REs, channel
estimates and the far user's decoded code block on three stream inputs along
its south edge and returns the near user's LLRs on a fourth stream beside
them. A register port, the clocks, the resets and the scan pins enter on the
north edge. This guide gives what you need to place, power, time and test the
block in the chip. What the block does at its ports is specified in the
interface guide (``doc/interface.rst``).

The figures in this guide come from release 1.0: the frozen block
``base`` and its kit-update ECO, which is the block that ships, as one
``make signoff`` from a clean checkout at commit 95b5e44 built and signed
off both (runs/release-1.0.rst). The guide's figures were read from views,
sign-offs and checks written beside that run from the same routed database
(the earlier clean build ``base`` of runs/closure.rst, which the release run
repeats: the same netlists and a layout that klayout finds the same), and
the release run's own views have the same SHA-256 for the LEF, the netlist
and the three Liberty models, for the frozen block and for the ECO alike;
its sign-off figures equal theirs to the last digit, for the frozen block
and for the ECO (the ECO's coverage aside, which the run beside it read
from the RTL of a later commit). Figures of the frozen block
are marked (base), those of the ECO (ECO of base). The outline, the pins
and the bump feed points are frozen with the RTL. The few figures that
these runs' reports do not give are kept from earlier runs, marked (efgh),
with the reason.

The timing models are the exception. Release 1.0 shipped the models of
``write_timing_model`` alone, which leave more room than sign-off at every
port (Timing models). The models of this guide add the block's own margins.
They were written by ``make views`` from the release run's routed databases
after the release, in a checkout of f463e8a holding the views files of
fc51a94 (the commit that adds the margins), in build folders of their own, and are marked (base views) and (ECO of base
views). The release's models are kept in each views folder as
``work/raw_SS.lib``, ``work/raw_TT.lib`` and ``work/raw_FF.lib``, byte for
byte. The LEF, the netlist, the GDS and the SDC files of those views have the
release run's checksums.

``scripts/integration_figures.py`` prints each figure of this guide that a
build gives (all but those marked (efgh)), one a line with the file that it
was read from, and fails on a missing file or a figure that it cannot read. To hold the guide to your own build after
``make signoff``, run it there and compare its output with the figures
below, or run it on two builds and compare the two outputs with ``diff``::

    python3 scripts/integration_figures.py --views build/views/base \
      --signoff build/signoff/leda_sic/report.json --checks build/checks \
      --scan-chains build/leda_sic/scan_chains.txt \
      --flow-reports build/flow/reports/asap7/leda_sic/base \
      --gate-idle build/checks/gate_idle --eco build/eco/base \
      --eco-signoff build/signoff/leda_sic_eco/report.json \
      --eco-views build/views/eco_base


Hand-off views
--------------

``make views`` writes the views of one routed database into
``build/views/NAME/``. By default it reads the results of the flow variant
being built (``build/flow/results/asap7/leda_sic/base/``). ``make signoff``
writes the views of both databases: those of the frozen block into
``build/views/base/`` and those of its kit-update ECO into
``build/views/eco_base/``. Integrate the ECO's views, since the ECO is the
block that ships (Kit-update ECO below).

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - How it is made
   * - ``leda_sic.gds``
     - layout stream
     - copy of the flow's ``6_final.gds``
   * - ``leda_sic.lef``
     - abstract: outline, signal pins, VDD and VSS on M9, blockages
     - ``write_abstract_lef -bloat_occupied_layers``, so each used layer
       (M1 to M9) is blocked over the whole block apart from the pins
   * - ``leda_sic.v``
     - gate-level netlist, without physical-only cells
     - copy of the flow's ``6_final.v``
   * - ``leda_sic_SS.lib``, ``leda_sic_TT.lib``, ``leda_sic_FF.lib``
     - timing models for maximum analysis: SS at 0.63 V and 100 C, TT at
       0.70 V and 25 C, FF at 0.77 V and 0 C
     - ``write_timing_model``, one OpenROAD session a corner with only that
       corner's Liberty loaded, from the SPEF below and the functional
       constraints without their ``set_driving_cell`` line; then each arc is
       moved to the block's own timing at the budgets
       (``scripts/views_margin.py``, Timing models below)
   * - ``leda_sic_SS_early.lib``, ``leda_sic_TT_early.lib``,
       ``leda_sic_FF_early.lib``
     - timing models for minimum analysis
     - the same, with the earliest clock-to-output delays
   * - ``leda_sic_SS.spef``, ``leda_sic_TT.spef``, ``leda_sic_FF.spef``
     - routed parasitics
     - OpenRCX with the kit's rules, in a session that writes no database
   * - ``leda_sic_func.sdc``, ``leda_sic_shift.sdc``
     - constraints of each mode
     - the mode's constraints from ``constraints/`` read on the layout at SS
       and written out again with ``write_sdc``
   * - ``views.txt``
     - the database, kit and rules used, and a checksum of each view
     - written last

The kit has one set of RC rules, so the three SPEF files are one extraction
and are identical. The corners differ in their Liberty alone. The driving
cell is left out of the constraints that ``write_timing_model`` reads,
because it would count the clock port's driver into every arc. Each model is
written with one corner loaded, because with several loaded every model gets
the slow corner's clock to output. A second session a corner times the block
with the driver, as sign-off does, and the arcs are then moved to that timing
(Timing models below).

Each port budget in the SDC files refers to one register clock pin, the one
nearest the mean clock arrival at SS. The files need no script of the
project, and give times in ps and capacitances in fF.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make views``
     - writes the views of ``VIEWS_VARIANT`` (the flow variant, ``base`` unless set), then
       runs the views check; ``make -j2 views`` runs two sessions at once
   * - ``make views VIEWS_FROM=build/eco/base VIEWS_KIT=build/kit_update/asap7``
     - the views of the kit-update ECO's database, under
       ``build/views/eco_base/``, with the updated Liberty and extraction
       rules (the fakeram views still come from the installed kit)
   * - ``make views-check``
     - the views check alone
   * - ``make views-check-fails``
     - shows the views check failing on thirteen broken inputs: a LEF pin
       renamed, a wrong LEF size, a netlist port with the wrong direction, a
       Liberty without ``cfg_clk``, a cut Liberty, a missing SPEF,
       ``write_timing_model``'s own models (``VIEWS_OLD_MODELS`` may name
       others), a hold constraint 2 ps short, a missing model pin, and block
       timing that is missing, holds an unparsed line, lacks the LLR outputs
       or is cut short
   * - ``make views-trace``
     - the hold of one input (``VIEWS_TRACE_PIN``, ``chan_data[89]`` unless
       set) at one corner (``VIEWS_TRACE_CORNER``, FF), term by term from the
       room in ``write_timing_model``'s model to the block's own slack

The views check (``scripts/check_views.py``) holds the views to each other.
The LEF pins, the netlist ports, the pins of each Liberty and the ports of
each SPEF must agree in name and direction. The LEF size must equal the die
of the database, each signal pin must touch the die edge, and each Liberty
must have ``clk`` and ``cfg_clk`` as clock pins with timing arcs related to
them. Each SDC must create both clocks with its mode's period and case
analysis on ``scan_en``, and name only existing ports. The GDS must run from
its header to its end record and hold the ``leda_sic`` structure. A missing or
unparsable file fails the check.

The check also holds each model to the block's own timing at the same corner
(``work/block_*.txt``, Timing models below). At every input it takes the room
that a chip timed with the model gets at the budgets, M + min - hold for hold
and T - setup - (M + max) for setup, where M is sign-off's mean register
arrival and T the period, and compares it with the block's slack at that pin,
for a rising and a falling input. At every output it compares the clock to
output of the maximum model at 10 fF with the block's latest arrival, and
T + M - max - delay with the block's setup slack, and likewise the minimum
model with the earliest arrival and delay - M + min with the hold slack. The
check fails where a model is more optimistic than the block by more than
1 ps, and on a missing file or pin, an unparsed line, a port without a group,
a model pin without figures, a timed pin without an arc, and a group of
``grid_*``, ``chan_*``, ``dec_*``, ``llr_ready``, ``reg_*`` inputs or
``llr_*`` outputs with nothing compared. For each corner and group it prints
the pin of least slack (the latest or earliest arrival at outputs) with the
model's figure there, and the largest optimism. The tolerance stands far
above the rounding of the files (0.0001 ps), and far below the optimism of
``write_timing_model``'s models, which is at least 23 ps at every input
group and 17 ps at the LLR outputs at every corner of both levels. Those
models fail 109 of the 111 comparisons of group and corner (base views) and
108 of 111 (ECO of base views).

The views with margins hold ten OpenROAD sessions. With three at once
(``make -j3 views``) those of the frozen block took 7.1 minutes (base views)
and those of the ECO database 8.1 minutes (ECO of base views), each as the
wall time of the make command, on a machine shared with other runs. The
views check passed on both, with 11,952 model arcs compared in three
corners. ``make signoff`` runs three sessions at once. ``make
views-check-fails`` failed each of its thirteen broken inputs on both views
folders as it should, in about one minute, with the release's own models
given as ``VIEWS_OLD_MODELS``.


Pin map
-------

The pins stand on two edges. Coordinates are the pin centres in um from the
die's lower-left corner. They are those of the floorplan report
(``pins.rpt``) of the ``base`` run, and the LEF abstract of ``base`` puts all
502 signal pins at the same places and layers (base). The ECO keeps the pins,
and its LEF abstract is the same file (equal checksums). Pins alternate
between M3 and M5 along each edge.

South edge (y = 0), west to east, about 0.58 um apart:

.. list-table::
   :header-rows: 1

   * - Interface
     - Pins, west to east
     - x (um)
   * - Grid
     - ``grid_data[0]`` to ``grid_data[127]``, ``grid_valid``, ``grid_last``,
       ``grid_ready``
     - 18.873 to 93.753
   * - Channel
     - ``chan_data[0]`` to ``chan_data[127]``, ``chan_valid``, ``chan_last``,
       ``chan_ready``
     - 94.332 to 169.212
   * - Decoded bits
     - ``dec_data[0]`` to ``dec_data[63]``, ``dec_valid``, ``dec_last``,
       ``dec_ready``
     - 169.785 to 207.801
   * - LLRs
     - ``llr_data[0]`` to ``llr_data[71]``, ``llr_valid``, ``llr_last``,
       ``llr_ready``
     - 208.380 to 251.004

North edge (y = 192.780), west to east, in the gap of the macro row between
``grid_h0`` and ``grid_y1`` (x 95.4 to 122.4 um):

.. list-table::
   :header-rows: 1

   * - Pins, west to east
     - x (um)
   * - ``reg_wdata[0]`` to ``reg_wdata[31]``
     - 101.889 to 106.380
   * - ``reg_addr[0]`` to ``reg_addr[7]``
     - 106.497 to 107.532
   * - ``reg_write``, ``reg_req``, ``cfg_rst_n``, ``cfg_clk``, ``clk``,
       ``rst_n``, ``reg_ack``
     - 107.649 to 108.513
   * - ``reg_rdata[0]`` to ``reg_rdata[31]``
     - 108.684 to 113.121
   * - ``scan_en``, ``scan_in[0]`` to ``scan_in[8]``, ``scan_out[0]`` to
       ``scan_out[8]``
     - 113.292 to 115.884

The north pins stand about 0.14 um apart. The seven macros stand in one row
along the north core edge (y = 105.0 to 190.1 um), and the north pins enter
through the gap in that row. The block uses M1 to M7 for signals and M8 and
M9 for power.


Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Mean arrival at the registers, SS / TT / FF (base)
     - The same (ECO of base)
   * - ``clk``
     - 1.0 ns
     - 10 ns
     - 378 / 287 / 236 ps
     - 387 / 294 / 242 ps
   * - ``cfg_clk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns
     - 76 / 56 / 46 ps
     - 77 / 57 / 46 ps

The constraints add 30 ps of setup and 8 ps of hold uncertainty to both
clocks and derate cells and wires by 5% for on-chip variation. The mean
arrivals are sign-off's. The models give the clock tree's spread as
``min_clock_tree_path`` and ``max_clock_tree_path`` on the clock pins: for
``clk`` 219 to 450 ps at SS and 153 to 277 ps at FF, for ``cfg_clk`` 54 to
67 ps at SS and 35 to 41 ps at FF (base views). The ECO's models give 228
to 457 ps at SS and 157 to 285 ps at FF for ``clk``, and 54 to 68 ps at SS
and 35 to 41 ps at FF for ``cfg_clk`` (ECO of base views). The SRAMs are
clocked ahead of the registers on purpose, by the offsets that the
specification gives (``doc/plan.rst``, Clocks and test). The port budgets
below count from the mean arrival, so your tree should deliver ``clk`` to
the block's pin one insertion delay ahead of your own registers on the
stream paths.

Both resets are asynchronous at the pins. Each passes a two-flop synchronizer
in its own clock domain and then acts synchronously: the edges at which the
registers take their reset values, and what happens to a transfer at the
first of them, are in the interface guide, Resets.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Effect
   * - ``rst_n``
     - 40 ns
     - aborts every allocation, returns the registers to their reset values and
       drops every stream ready; the streams restart once ``run`` is set again
   * - ``cfg_rst_n``
     - 30 ns
     - drops ``reg_ack``; the core and the streams are untouched

The minimum lengths and every combination of the two resets are in the
interface guide (``doc/interface.rst``, Resets). Each reset pin is bounded by
a maximum delay of 1.0 ns into its synchronizer, without clock latency and
without a hold check. You may raise a register request in the first
``cfg_clk`` cycle after either reset ends.


Port budgets
------------

The budgets are the specification's. Each is a delay outside the block,
counted from the mean clock arrival at the block's registers. Every input is
driven by a ``BUFx2_ASAP7_75t_R`` and every output carries 10 fF in the
block's own sign-off.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max / min
     - Output delay, max / min
   * - ``grid_*``, ``chan_*``
     - ``clk``
     - 450 / 0 ps
     - 450 / 0 ps
   * - ``dec_*``
     - ``clk``
     - 500 / 0 ps
     - 500 / 0 ps
   * - ``llr_*``
     - ``clk``
     - 400 / 0 ps
     - 400 / 0 ps
   * - ``reg_*``
     - ``cfg_clk``
     - 4 / 0 ns
     - 4 / 0 ns
   * - ``scan_in[0:7]``, ``scan_out[0:7]`` in ``func``
     - ``clk``
     - 400 / 0 ps
     - 400 / 0 ps
   * - ``scan_in[8]``, ``scan_out[8]`` in ``func``
     - ``cfg_clk``
     - 4 / 0 ns
     - 4 / 0 ns
   * - every port in ``shift``
     - its domain's clock at 10 ns
     - 4 / 0 ns
     - 4 / 0 ns

Your logic therefore gets 450 ps of each 1.0 ns cycle for a grid or channel
beat to reach the pins, and the block takes the rest less the uncertainty.
Every stream input is registered in a port register, and every output comes
straight from a register. Sign-off held these budgets on the frozen block
(base) and on its ECO under the updated kit (ECO of base). The port
registers of ``clk`` lie within 35.1 ps of the mean arrival at SS (base),
and within 37.2 ps on the ECO (ECO of base).

The models turn the budgets into arcs at the pins, counted from the edge at
the block's clock pin, with the block's own margins in them (Timing models
below). The ECO's models, which ship, give (ECO of base views, 10 fF on
outputs, the latest clock to output from the maximum model and the earliest
from the ``_early`` model):

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup, worst at SS / FF
     - Hold, worst at SS / FF
     - Clock to output, latest at SS / FF
     - Clock to output, earliest at SS / FF
   * - ``grid_*`` inputs
     - -62 / -31 ps
     - 335 / 229 ps
     - ``grid_ready`` 685 to 693 / 431 to 437 ps
     - 598 to 605 / 368 to 373 ps
   * - ``chan_*`` inputs
     - -106 / -65 ps
     - 356 / 233 ps
     - ``chan_ready`` 647 to 661 / 419 to 421 ps
     - 564 to 577 / 357 to 359 ps
   * - ``dec_*`` inputs
     - -100 / -59 ps
     - 362 / 231 ps
     - ``dec_ready`` 668 to 677 / 414 to 418 ps
     - 583 to 591 / 353 to 356 ps
   * - ``llr_ready``
     - 134 / 73 ps
     - 331 / 227 ps
     - ``llr_*`` 561 to 624 / 351 to 381 ps
     - 487 to 543 / 296 to 322 ps
   * - ``reg_*`` inputs
     - 105 / 65 ps
     - 30 / 28 ps
     - ``reg_ack``, ``reg_rdata`` 234 to 259 / 143 to 152 ps
     - 179 to 201 / 96 to 104 ps

The frozen block's models give (base views, the same conditions):

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup, worst at SS / FF
     - Hold, worst at SS / FF
     - Clock to output, latest at SS / FF
     - Clock to output, earliest at SS / FF
   * - ``grid_*`` inputs
     - -69 / -36 ps
     - 325 / 223 ps
     - ``grid_ready`` 665 to 672 / 417 to 422 ps
     - 579 to 585 / 355 to 359 ps
   * - ``chan_*`` inputs
     - -107 / -67 ps
     - 348 / 230 ps
     - ``chan_ready`` 632 to 646 / 408 to 410 ps
     - 550 to 562 / 347 to 349 ps
   * - ``dec_*`` inputs
     - -111 / -72 ps
     - 355 / 228 ps
     - ``dec_ready`` 654 to 662 / 405 to 408 ps
     - 570 to 577 / 344 to 347 ps
   * - ``llr_ready``
     - 128 / 69 ps
     - 324 / 223 ps
     - ``llr_*`` 553 to 613 / 346 to 373 ps
     - 479 to 534 / 291 to 315 ps
   * - ``reg_*`` inputs
     - 104 / 64 ps
     - 33 / 29 ps
     - ``reg_ack``, ``reg_rdata`` 232 to 256 / 143 to 150 ps
     - 177 to 198 / 96 to 103 ps

No arc of the ECO's models differs from the frozen block's by more than
21 ps. That largest change is the latest clock to output of ``grid_ready``
at SS.

A negative setup means that the input may change after the clock edge at the
pin, because the block's registers see that edge some 200 to 450 ps later.
The holds are large for the same reason. If your registers on a stream are
clocked at the block's mean register arrival, these arcs leave your logic
the port budgets above, and beyond them exactly the slack that the block's
own timing has at each pin.


Timing models
-------------

The models give the block's own timing at the port budgets. A chip that
applies each budget against sign-off's mean register arrival M (236 ps for
``clk`` at FF, Clocks and resets above), with the clock edge at the block's
``clk`` pin, gets from the models exactly the slack that the block's own
timing gives at each pin, or less. Each arc carries the block's 5% on-chip
variation derates, its 8 ps hold and 30 ps setup uncertainty, the
``BUFx2_ASAP7_75t_R`` port drivers of its sign-off and the place of the
reference register against the mean arrival.

Read both models of a corner, the one named after the corner for maximum
(setup) analysis and the ``_early`` one for minimum (hold) analysis. In
OpenSTA that is ``read_liberty -max leda_sic_FF.lib`` followed by
``read_liberty -min leda_sic_FF_early.lib``. The two differ in their
clock-to-output delays alone, so the maximum model read for both analyses
is optimistic for hold at the outputs. Time the chip with a propagated clock.
With an ideal clock, OpenSTA takes the latency at the block's pin as that of
the block's registers and takes the model's clock tree path off the check
("macro clock tree delay"). ``chan_data[89]`` then shows 320.1 ps of hold
room in ``write_timing_model``'s FF model instead of 55.5 ps, 264.6 ps of
clock tree path more (base). The block's uncertainty is already in the arcs,
so uncertainty that your chip timing puts on the block's pins counts twice,
which is pessimistic.

How the models are made
~~~~~~~~~~~~~~~~~~~~~~~

``write_timing_model`` writes the first model of each corner
(``work/raw_SS.lib`` and so on in the views folder). Those are the models
that the release run shipped, byte for byte. They leave more room than
sign-off at every port, because ``write_timing_model`` takes the derates off
while it runs, counts no uncertainty and times each input from an ideal edge
without a driver. A second session a corner (``flow/views_block.tcl``) then
times the routed block as sign-off does: the functional constraints with
their port drivers, the parasitics read again once the budgets are placed,
on-chip variation, and removal and gated-clock checks. It writes each port's
budget, its setup and hold slack for a rising and a falling edge, and each
output's earliest and latest arrival at its 10 fF load (``work/block_*.txt``).
Its worst slacks equal sign-off's at every corner: setup and hold +56.0 and
+22.0 ps at SS, +224.3 and +15.0 ps at TT, +295.1 and +3.6 ps at FF (base),
and +27.7 and +25.1 ps, +212.7 and +17.3 ps, +285.6 and +7.2 ps (ECO of base).
Its hold slack at ``chan_data[89]`` at FF is sign-off's 6.207 ps (base) and
8.157 ps (ECO of base).

``scripts/views_margin.py`` then moves the arcs, never toward optimism:

.. list-table::
   :header-rows: 1

   * - Arc
     - Moved to
   * - hold of an input
     - at least M + min - S\ :sub:`hold`, so that the chip's room equals the
       block's hold slack S\ :sub:`hold`
   * - setup of an input
     - at least T - M - max - S\ :sub:`setup`, with T the clock period
   * - clock to output, maximum model
     - at 10 fF at least the later of the block's latest arrival and
       T + M - max - S\ :sub:`setup`
   * - clock to output, minimum model (``_early``)
     - at 10 fF at most the earlier of the block's earliest arrival and
       M - min + S\ :sub:`hold`

Each edge of each pin is moved on its own. A clock-to-output table is
shifted by one amount at every load, the amount found at 10 fF, so it keeps
``write_timing_model``'s slope against load. The resets carry only a setup
arc, which now stands for sign-off's maximum delay of 1.0 ns from the pin
(about 9 ns of setup against ``cfg_clk`` for ``cfg_rst_n``). The tree paths
on the clock pins are left as ``write_timing_model`` gives them. The script
also closes the ``area`` attribute, which ``write_timing_model`` leaves
without its semicolon.

The views check prints the pin of least slack of each group at every corner,
with the model's room there. At FF for hold and at SS for setup they are:

.. list-table::
   :header-rows: 1

   * - Group
     - Hold at FF, base views
     - Hold at FF, ECO of base views
     - Setup at SS, base views
     - Setup at SS, ECO of base views
   * - ``chan_*``
     - ``chan_data[89]`` 6.21 ps
     - ``chan_data[89]`` 8.16 ps
     - ``chan_data[84]`` 279.20 ps
     - ``chan_data[84]`` 269.82 ps
   * - ``grid_*``
     - ``grid_data[127]`` 13.43 ps
     - ``grid_data[22]`` 12.44 ps
     - ``grid_valid`` 241.70 ps
     - ``grid_valid`` 225.36 ps
   * - ``dec_*``
     - ``dec_data[42]`` 8.44 ps
     - ``dec_data[43]`` 10.92 ps
     - ``dec_data[6]`` 233.48 ps
     - ``dec_data[11]`` 213.42 ps
   * - ``llr_ready``
     - 13.40 ps
     - 14.35 ps
     - 94.58 ps
     - 79.18 ps
   * - ``reg_*`` inputs
     - ``reg_wdata[10]`` 16.13 ps
     - ``reg_wdata[10]`` 18.18 ps
     - ``reg_wdata[21]`` 5,820.76 ps
     - ``reg_wdata[21]`` 5,817.87 ps
   * - ``llr_*`` outputs
     - ``llr_data[23]`` 64.70 ps
     - ``llr_data[23]`` 64.27 ps
     - ``llr_data[17]`` 364.41 ps
     - ``llr_valid`` 362.23 ps

At every input pin the models' room equals these slacks to 0.001 ps. At the
LLR outputs the minimum model leaves at least 9.5 ps less hold room than the
block's slack at FF, and 19.7 ps at SS (base views; 9.7 and 20.8 ps on the
ECO), because it takes the block's earliest arrival. Sign-off times an
output's hold against the reference register's earliest clock, and so is the
less strict of the two there.

Hold at ``chan_data[89]``, term by term
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``write_timing_model``'s FF model left 55.51 ps of hold room at
``chan_data[89]``, where sign-off holds the block to 6.21 ps (base). ``make
views-trace`` follows that difference term by term. Three OpenSTA sessions
time the routed block as sign-off does, with the port driver on every input,
on the data inputs only and on none, and take sign-off's margins away one at
a time. Two more time the input in a chip that holds only the model, with the
clock propagated from the block's pin and the input's minimum delay of zero
counted from sign-off's mean arrival (236.31 ps for base, 241.58 ps for its
ECO). Each row is the change in slack as one setting of sign-off is put back,
in the order of the table, so the rows add up to sign-off's slack.

.. list-table::
   :header-rows: 1

   * - Term
     - base, ps
     - ECO of base, ps
   * - Hold room in ``write_timing_model``'s FF model
     - 55.51
     - 58.58
   * - ``write_timing_model`` against the block timed without port drivers, derates and uncertainty
     - 0.00
     - 0.00
   * - Port driver on ``chan_data[89]``, its load delay and slower edge
     - +2.36
     - +2.41
   * - Port driver on ``clk``, in the capture clock and in the mean arrival but not in the model
     - -10.75
     - -11.35
   * - Reference register against the mean arrival, on its earliest path
     - -6.00
     - -5.92
   * - Early derate (0.95) on the data path
     - -3.06
     - -3.19
   * - Late derate (1.05) on the capture register's clock
     - -12.33
     - -12.60
   * - Early derate (0.95) on the reference register's clock
     - -11.52
     - -11.78
   * - Clock reconvergence pessimism removal
     - 0.00
     - 0.00
   * - Hold uncertainty
     - -8.00
     - -8.00
   * - Hold slack of the block's own timing, as sign-off reads it
     - 6.21
     - 8.16
   * - Hold room in the FF model with margins
     - 6.21
     - 8.16

``write_timing_model`` gives exactly the hold of the block timed without port
drivers, derates and uncertainty. It takes the derates off while it writes,
carries no uncertainty, and times the input from an ideal edge, since the
constraints that it reads have no driver. There is no clock reconvergence for
it to remove, because it launches the input from no clock.

The port driver on ``clk`` delays the capture register's clock by 10.75 ps
in sign-off, and the mean arrival by 10.50 ps (base). The mean arrival, and so
the budget, includes that delay, while the model's clock latency does not,
because its constraints have no driver. The driver on the data input delays
it by about 1 ps and slows its edge from none to 5 ps, which gives 2.36 ps of
the hold back.

The budget is counted from a reference register,
``u_grid_store.one_word.buffer[0][223]`` at FF, the one nearest the mean of
its early and late arrival. It sits behind the grid assembly's clock gate,
and without derates its clock arrives at 230.31 ps on the earliest path and
241.74 ps on the latest. Hold is timed from the earliest, 6.00 ps before the
mean.

The 5% derates then take 11.52 ps from the reference register's clock,
12.33 ps on the capture register's clock and 3.06 ps on the data path. No
clock reconvergence pessimism is removed, although the removal is on as in
sign-off, because OpenSTA removes none between the clock path of a reference
pin and the capture clock path. The two clock paths share the tree from
``clk`` to the output of ``clkbuf_0_clk``, whose early and late arrivals there
differ by 8.9 ps. Last, the hold uncertainty takes 8 ps. The ECO's terms are
of the same kind, with ``u_grid_store.one_word.buffer[3][93]`` as its
reference register at FF.

In the models with margins the room at ``chan_data[89]`` is the block's own
slack, 6.21 ps at FF (base) and 8.16 ps (ECO of base), as the last row shows.

Scan and test mode
------------------

Every flop is a scan flop on one of nine chains, stitched by location. Test
mode has no pin of its own. Setting ``scan_en`` high shifts every flop and
opens every clock gate. In shift, both clocks run at up to 100 MHz, and the
chains shift together. Capture takes ``scan_en`` low and uses the functional
paths, which ``func`` times. The ``shift`` constraints hold ``scan_en`` at 1
by case analysis, and the ``func`` constraints hold it at 0.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Polarity, ``scan_in`` to ``scan_out``
   * - 0 to 3
     - ``clk``
     - 1,310 each
     - true
   * - 4 to 7
     - ``clk``
     - 1,309 each
     - inverted
   * - 8
     - ``cfg_clk``
     - 84
     - true

Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``. The scan flops have
only an inverting output, so a chain of an odd number of flops inverts. No
chain crosses between the clocks, so none needs a lockup latch, and none ends
on the first stage of a synchronizer. A full load takes 1,310 shift cycles.
The chain order, flop by flop, is in the scan chain report
(``build/leda_sic/scan_chains.txt``, copied from the flow's report at
``make gds``). The lengths above were read from the chain report of
``base``, and the polarities follow from them. A trace of the chains through
the netlist of the ``base`` views gives the same lengths and polarities, and
the project's scan shift simulation shifted a pattern through all nine
chains (10,560 flops) of the final netlist (base). The chains are stitched
after global placement, so a frozen run that places again may change their
order. The ECO places nothing again and keeps every flop. A trace of the
chains through the netlist of the ECO's views gives the same chains, flop by
flop, with the same polarities (ECO of base). Note that the reset
synchronizers are scan flops too (``u_rst_sync`` ends chain 1 and
``u_cfg_rst_sync`` starts chain 8), so a loaded pattern sets the
synchronized resets for capture.

``scan_en`` reaches the ``SE`` pins of all 10,560 flops and all 562 clock
gates and clones through 1,063 buffers. The ``shift`` constraints hold it
constant, so a chip timed with them does not see its delay. Drive it from
the tester like the other shift inputs, between 0 and 4 ns after a shift
clock edge as the port budgets count (Port budgets), and hold it for at
least one shift period before and after each capture edge (``doc/plan.rst``,
Clocks and test, Test enable). The block then takes at most 643.6 ps at SS
from your drive to the last ``SE`` pin, the port driver of the constraints
included, against its budget of 6 ns, the shift period less your 4 ns. That
leaves 5.36 ns. The slowest ``SE`` edge is 109.2 ps at SS, and a change at
the clock edge itself meets the ``SE`` hold checks by 19.3 ps at FF. These
are the ECO's figures from release 1.1, and the frozen block reads 622.6 ps,
105.2 ps and 18.1 ps (``make check-scan-en``, runs/scan-en-1.1.rst).


Power
-----

The block has one supply, VDD (0.70 V at TT), and its ground VSS. The chip's bumps
feed the block's M9 straps at a pitch of 50 um for each rail, VSS bumps at the
centres of the VDD squares. Each bump feeds the straps under it at nine
points, three by three, 7.142 um apart across the straps and 7.0 um along
them. The top row of VDD bumps overhangs the north ends of the straps, so
each of those feeds six points. The points are written by ``flow/pdn.tcl``
(``power_sources.toml`` in the flow's reports) and are the power sources of
sign-off's drop analysis: 165 on VDD and 180 on VSS.

.. list-table::
   :header-rows: 1

   * - Rail
     - Bump centres, x (um)
     - Bump centres, y (um)
     - Bumps
   * - VDD
     - 22.458, 72.452, 122.446, 172.440, 222.434
     - 33.890, 83.890, 133.890, 183.890
     - 20
   * - VSS
     - 47.455, 97.449, 147.443, 197.437, 247.431
     - 8.890, 58.890, 108.890, 158.890
     - 20

The specification allows a static drop of 3% (21 mV at TT) on each rail.
Sign-off computed the drop of the frozen block with ideal supplies at the
feed points, from the workload's power at TT (base):

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst static drop
     - Where
   * - VDD
     - 8.20 mV (1.17%)
     - at ``cb_nat`` (263.714, 169.248)
   * - VSS
     - 5.88 mV (0.84%)
     - at the clock buffer beside ``rm_buffer`` (235.062, 189.540)

On the ECO, under the updated kit, sign-off read 7.50 mV (1.07%) on VDD at
``cb_nat`` (263.714, 169.248) and 5.81 mV (0.83%) on VSS at the clock
buffer ``clkbuf_2_3_0_clk_regs`` (179.982, 115.560) (ECO of base).

The block drew 59.0 mW in the workload at TT, 1.2 mW of it leakage (base),
and the ECO 59.2 mW, 1.2 mW of it leakage (ECO of base). For the macros,
sign-off took the specification's figures of 5 mW for each 256x256, 3 mW
for the 256x128 and 1.5 mW for each 256x32 macro, together with what their
Liberty states, and counted 45.8 mW for the seven macros in both (base, ECO
of base). These macro figures are estimates, since the fakeram macros have
no power model of their own. The drop inside the block adds to the chip's drop
up to the bumps, so the chip's share and the block's share must together
stay within the chip's budget.


Kit-update ECO
--------------

After sign-off a kit update arrives against the frozen design, and the block
is taken through it by ECO (``doc/design_review.rst``, R6 and R7). The update
bans every x1-drive SLVT flip-flop and every AOI and OAI
cell of five or more inputs at every Vt, and raises the M2 to M7 capacitance
per unit length by 12% in placement RC and extraction. The ECO starts from
the frozen routed database and keeps the outline, the pins and the macros. It
replaces each banned instance, repairs timing under the new RC, routes the
signal nets again and ends with no banned instance. It is signed off under its
own configuration, ``leda_sic_eco``, which times SS, TT and FF with the
updated Liberty and extraction rules.

For integration, the LEF outline and pin map above therefore stay, and the
GDS, netlist, Liberty, SPEF and SDC views change. ``make signoff`` writes the
ECO's views into ``build/views/eco_base/`` (``make views
VIEWS_FROM=build/eco/base VIEWS_KIT=build/kit_update/asap7``).

The ECO of ``base`` (``make eco ECO_FROM=base``, run by ``make signoff``;
the stage is described in runs/eco-kit-update.rst) found the 113 banned
instances of the frozen block, 112 AOI221x1 in LVT and one in SLVT, and no
x1 SLVT flip-flop. It replaced each AOI221x1 by the AO221x1 of the same Vt
under the old instance's name and an inverter, both in the old cell's place,
and added 21 hold buffers. It moved no cell and no macro. The 691 nets
that the edit changed were routed globally again, and then all 121,426
signal nets were routed again in detail on that global route's guides, in
68.3 minutes and with no router marker. The rows were filled and the block
streamed. No banned instance is left (ECO of base).

The table gives the worst slack in ps. The first column is the frozen
block's sign-off under the installed kit (base). The second is the frozen
block extracted with the updated rules and timed with the installed
Liberty, before the edit, and the third is the ECO's own timing of its
result under the updated kit (OpenRCX, OpenSTA). The last is the ECO's
sign-off under the updated kit (ECO of base):

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen block, sign-off (base)
     - Frozen block, updated rules (ECO of base)
     - ECO, own timing (ECO of base)
     - ECO, sign-off (ECO of base)
   * - Setup at SS / TT / FF, ``func``
     - +56.0 / +224.3 / +295.1
     - +36.1 / +215.4 / +287.8
     - +27.7 / +212.6 / +285.4
     - +27.7 / +212.7 / +285.6
   * - Hold at SS / TT / FF, ``func``
     - +22.0 / +15.0 / +3.6
     - +23.2 / +17.9 / +5.5
     - +24.8 / +17.3 / +7.2
     - +25.1 / +17.3 / +7.2
   * - Setup at SS / TT / FF, ``shift``
     - +546.0 / +659.3 / +720.5
     - not timed
     - +522.7 / +639.5 / +703.4
     - +535.1 / +651.9 / +714.9
   * - Hold at SS / TT / FF, ``shift``
     - +22.0 / +15.0 / +3.6
     - not timed
     - +43.2 / +24.6 / +10.8
     - +25.1 / +17.3 / +7.2

The routed result reads 8.4 ps less setup at SS than the edit step did on
the frozen wires (+27.7 against +36.1 ps). The cause was not traced.

The ECO's sign-off (``signoff run signoff/leda_sic_eco.toml``, the same
limits with the updated Liberty, extraction rules and cell LEF) passed 29
groups, among them timing in both modes at every corner, the frozen check
(outline, ports, pins and their order, placement, clock tree), equivalence
with the gate-level reference, DRC, LVS, routing, IR drop and the
electrical limits. The run beside the release run had no ``--record`` and
so failed the record group alone; the release run's own sign-off of the ECO,
with ``--record``, reads SIGNOFF PASS (29 passed; runs/release-1.0.rst).

What changes for integration: the cell masters of 113 instances and 134
new instances in the netlist, the wires of every signal net in the GDS and
SPEF, and the timing of the Liberty models. The outline, the pin map, the
macros and the scan chains do not change.

Known limits
------------

- The plan's own clock-tree targets are not met: at SS the register
  insertion is 457.1 ps against 300 ps, and the register skew 99.0 ps
  against 40 ps, from the project's clock report on the frozen block
  (base, OpenRCX). Each SRAM lies within 20 ps of its designed offset
  (``grid_h0`` 19.5 ps off). With the early-clocked SRAMs counted, the clock
  pins of ``clk`` spread 194 ps at SS (base). On the ECO database under
  the updated kit the report reads 470.5 ps and 103.3 ps, with ``grid_h0``
  21.2 ps off its designed offset against the 20 ps allowed, and a spread
  of 196 ps (``make eco-checks`` in the release run). The miss stands in
  ``signoff/pending`` with its cause (runs/clock-tree.rst).
- The final layout holds 120,857 cells (base), and the ECO's 120,991 (ECO
  of base), about 2.4 times the requirements' estimate of 50,000.
- The fakeram macros have a typical Liberty view only. Sign-off derates it by
  10%, and the SS and FF models use it at every corner, so their arcs through
  the macros are estimates. The macros have no layout, so the stream holds
  them as empty cells. Replace them with the real SRAM layouts when you merge
  the chip's stream.
- The models are of the ``func`` mode alone, with ``scan_en`` at 0, and carry
  no power. They list VDD and VSS as plain input pins without timing.
- The margins of the models hold at the budgets of this guide, counted from
  the mean arrival, at 10 fF on each output and for inputs driven like the
  ``BUFx2_ASAP7_75t_R`` of sign-off. The input constraints are scalar, so a
  slower input edge at the chip moves the block's own timing and not the
  model's. The driver itself is worth 2.4 ps of hold against an ideal edge at
  ``chan_data[89]`` (base). The clock-to-output tables keep
  ``write_timing_model``'s slope against load, which was not compared with the
  block at other loads.
- The views check compares the models with the same block timing that the
  margins were taken from, so it guards the margin step and the files, not
  that timing itself. That timing was compared with sign-off at its worst
  slacks, at every corner of both levels, and at ``chan_data[89]`` at FF, where
  it gives sign-off's 6.207 ps (base) and 8.157 ps (ECO of base) of hold.
- The LEF blocks every layer from M1 to M9 over the whole block, so nothing
  of the chip routes across it, and the M9 blockage covers the VDD and VSS
  pins too.
- OpenSTA passes no clock edge through a clock gate whose test enable is held
  at 1, so a timer of that kind leaves the gated registers untimed with the
  ``shift`` constraints. Sign-off times them.
- The DRC deck ran on 108 of 540 windows of the frozen block with no
  violation. It left 113,564 markers in 16 rules that stock blocks also
  break, which were not judged (base). On the ECO it ran on 108 of 540
  windows with no violation and left 113,474 such markers (ECO of base).
- The flow's ECO stage on the routed database adds no cell. It swaps data
  cells from SLVT to LVT and an SRAM's own clock taps from LVT to SLVT, so it
  cannot repair a hold miss on a path with no such cell. The hold pass after
  global routing brings such paths to the 20 ps margin before detailed
  routing. The SRAM clock taps near the clock root drive up to about 130 um
  of wire, and scan chains run across clock-gated groups, whose clocks
  differ by up to 80 ps at FF, so the shift paths carry hold buffers. Both
  figures were traced on the ``efgh`` tree (efgh). The ``base`` run built
  its tree with the same scripts, but its reports give neither wire lengths
  nor the arrival of each gated group, so they were not measured again.
- Sign-off does not check that the clock gates stop their units when idle.
  Its bench cannot reach inside the design (it refuses a ``bind``), so a
  gate held open changes nothing that it sees, and sign-off's two clock-gate
  mutants (15 and 30) survive there (base). The project's own check,
  ``make check-gate-idle``, binds a watcher to each of the 65 clock gates,
  holds the block idle in windows in every test, and fails on any gated
  clock edge in a window. At commit 19b05a7 it passed in all 11 runs (65
  idle windows), and ``make check-gate-idle-fails`` showed it failing in all
  11 runs on a copy of the RTL with every gate held open. It checks the
  RTL, and ``make check-all`` runs it from commit 19b05a7 on, so the clean
  two-level run at 95b5e44 does not.
