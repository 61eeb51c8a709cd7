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

The figures in this guide come from the ``ijkl`` run, the frozen block's
latest routed build, and from its full sign-off (runs/closure.rst). That run
is the RTL of ca6288d on the placed database of the ``efgh`` run (flow of
620ecc3), with the clock tree, global route and detailed route of the flow
of commit 9970e7e and the ECO stage of bd31924. The block that
``make signoff`` builds from a clean checkout (``base``) differs from it by
the hold pass after global routing; see Known limits. The outline, the pins and the bump feed points are frozen
with the RTL. Timing, clock, power and drop figures, and the views
themselves, will change with the next frozen run. Each of them is marked
(ijkl) below. The few that the ``ijkl`` run's reports do not give again are
kept from ``efgh``, marked (efgh), with the reason.


Hand-off views
--------------

``make views`` writes the views of one routed database into
``build/views/NAME/``. By default it reads the results of the flow variant
being built (``build/flow/results/asap7/leda_sic/base/``, which
``make signoff`` builds from a clean checkout); the views that this guide
describes were written by ``make views VIEWS_VARIANT=ijkl`` into
``build/views/ijkl/``.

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
     - timing models: SS at 0.63 V and 100 C, TT at 0.70 V and 25 C, FF at
       0.77 V and 0 C
     - ``write_timing_model``, one OpenROAD session a corner with only that
       corner's Liberty loaded, from the SPEF below and the functional
       constraints without their ``set_driving_cell`` line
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
cell is left out of the models because ``write_timing_model`` counts the
clock port's driver into every arc, which would make hold at the chip level
look better than it is. Each model is written with one corner loaded, because
with several loaded every model gets the slow corner's clock to output.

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
   * - ``make views VIEWS_FROM=build/eco/ijkl VIEWS_KIT=build/kit_update/asap7``
     - the views of the kit-update ECO's database, under
       ``build/views/eco_ijkl/``, with the updated Liberty and extraction
       rules (the fakeram views still come from the installed kit)
   * - ``make views-check``
     - the views check alone
   * - ``make views-check-fails``
     - shows the views check failing on six broken inputs: a LEF pin
       renamed, a wrong LEF size, a netlist port with the wrong direction, a
       Liberty without ``cfg_clk``, a cut Liberty and a missing SPEF

The views check (``scripts/check_views.py``) holds the views to each other.
The LEF pins, the netlist ports, the pins of each Liberty and the ports of
each SPEF must agree in name and direction. The LEF size must equal the die
of the database, each signal pin must touch the die edge, and each Liberty
must have ``clk`` and ``cfg_clk`` as clock pins with timing arcs related to
them. Each SDC must create both clocks with its mode's period and case
analysis on ``scan_en``, and name only existing ports. The GDS must run from
its header to its end record and hold the ``leda_sic`` structure. A missing or
unparsable file fails the check. It does not compare any timing figure.

On the ``ijkl`` database, ``make views VIEWS_VARIANT=ijkl`` took
6.8 minutes with two sessions at once, and the check passed (ijkl). ``make
views-check-fails`` was run on the ``efgh`` views only, where each broken
input failed the check as it should.


Pin map
-------

The pins stand on two edges. Coordinates are the pin centres in um from the
die's lower-left corner. They are those of the floorplan report
(``pins.rpt``), which the ``ijkl`` run took over with the ``efgh`` placement,
and the ``ijkl`` LEF abstract puts all 502 signal pins at the same places and
layers (ijkl). Pins alternate between M3 and M5 along each edge.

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

The north pins stand about 0.15 um apart. The seven macros stand in one row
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
     - Mean arrival at the registers, SS / TT / FF (ijkl)
   * - ``clk``
     - 1.0 ns
     - 10 ns
     - 377 / 287 / 236 ps
   * - ``cfg_clk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns
     - 76 / 56 / 46 ps

The constraints add 30 ps of setup and 8 ps of hold uncertainty to both
clocks and derate cells and wires by 5% for on-chip variation. The mean
arrivals are sign-off's. The models give the clock tree's spread as
``min_clock_tree_path`` and ``max_clock_tree_path`` on the clock pins: for
``clk`` 219 to 450 ps at SS and 153 to 277 ps at FF, for ``cfg_clk`` 54 to
68 ps at SS and 35 to 41 ps at FF (ijkl views). The SRAMs are clocked ahead
of the registers on purpose, by the offsets that the specification gives
(``doc/plan.rst``, Clocks and test). The port budgets below count from the
mean arrival, so your tree should deliver ``clk`` to the block's pin one
insertion delay ahead of your own registers on the stream paths.

Both resets are asynchronous at the pins. Each passes a two-flop synchronizer
in its own clock domain and then acts synchronously. A reset acts from the
second rising edge of its own clock after the pin falls until the second edge
after it rises.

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
straight from a register. Sign-off held these budgets on the ``base`` block
built from a clean checkout; on the ``ijkl`` block the input
``dec_data[42]`` missed hold at FF by 0.9 ps at the minimum input delay of
0 ps (Known limits). The port registers of
``clk`` lie within 36.2 ps of the mean arrival at SS (ijkl).

The models turn the budgets into arcs at the pins, counted from the edge at
the block's clock pin (ijkl views, 10 fF on outputs):

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup, worst at SS / FF
     - Hold, worst at SS / FF
     - Clock to output, SS / FF
   * - ``grid_*`` inputs
     - -135 / -91 ps
     - 249 / 176 ps
     - ``grid_ready`` 609 to 616 / 378 to 382 ps
   * - ``chan_*`` inputs
     - -174 / -121 ps
     - 261 / 178 ps
     - ``chan_ready`` 561 to 570 / 360 to 361 ps
   * - ``dec_*`` inputs
     - -185 / -126 ps
     - 301 / 193 ps
     - ``dec_ready`` 615 to 627 / 373 to 376 ps
   * - ``llr_ready``
     - 53 / 6 ps
     - 239 / 172 ps
     - ``llr_*`` 519 to 582 / 318 to 345 ps
   * - ``reg_*`` inputs
     - 66 / 29 ps
     - -3 / 8 ps
     - ``reg_ack``, ``reg_rdata`` 199 to 228 / 112 to 122 ps

A negative setup means that the input may change after the clock edge at the
pin, because the block's registers see that edge some 200 to 450 ps later.
The holds are large for the same reason. If your registers on a stream are
clocked at the block's mean register arrival, these arcs leave your logic at
least the port budgets above. They do not show the hold miss of sign-off at
``dec_data[42]``: the FF model asks for at most 190 ps of hold there, well
under the mean arrival of 236 ps. Take the hold budget of that input from
the block's sign-off, not from the model. Sign-off times that input
against a reference register's clock pin, with the 5% on-chip-variation
derate of the constraints on both clock paths (the reference edge early,
the capturing register's late); that derate on clock arrivals of about
220 to 250 ps would account for most of the difference, but it has not
been traced path by path.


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
``make gds``). The lengths and polarities above were read from the ``ijkl``
chain report and traced in the ``ijkl`` netlist of the views, and the
project's scan shift simulation passed through all nine chains (10,560
flops) on that netlist (ijkl). The chains are stitched after global
placement, and the ``ijkl`` run kept those of the ``efgh`` placement, so
their order may change with the next frozen run that places again. Note
that the reset synchronizers are scan flops too (``u_rst_sync`` ends chain 1
and ``u_cfg_rst_sync`` starts chain 8), so a loaded pattern sets the
synchronized resets for capture.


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
Sign-off computed the drop of the ``ijkl`` block with ideal supplies at the
feed points, from the workload's power at TT (ijkl):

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

The block drew 59.0 mW in the workload at TT, 1.2 mW of it leakage (ijkl).
For the macros, sign-off took the specification's figures of 5 mW for each
256x256, 3 mW for the 256x128 and 1.5 mW for each 256x32 macro, together
with what their Liberty states, and counted 45.8 mW for the seven macros
(ijkl). These macro figures are estimates, since the fakeram macros have no
power model of their own. The drop inside the block adds to the chip's drop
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
replaces each banned instance, repairs timing under the new RC, reroutes
incrementally and ends with no banned instance. It is signed off under its
own configuration, ``leda_sic_eco``, which times SS, TT and FF with the
updated Liberty and extraction rules.

For integration, the LEF outline and pin map above therefore stay, and the
GDS, netlist, Liberty, SPEF and SDC views change. Build the ECO's views with
``make views VIEWS_FROM=build/eco/ijkl VIEWS_KIT=build/kit_update/asap7``
(for the block that ``make signoff`` builds, ``build/eco/base``); on the
``ijkl`` ECO they took 6.5 minutes with two sessions at once and passed the
views check.

The ECO on the frozen routed ``ijkl`` block (``make eco ECO_FROM=ijkl``,
runs/eco-kit-update.rst) replaced the block's 113 banned instances, all
AOI221x1, each by an AO221x1 and an inverter in its own place, added 32 hold
buffers, moved no cell and no macro, routed every signal net again in
detail on the incremental global route's guides (no marker), filled and
streamed. Under the updated kit its own timing (OpenRCX, OpenSTA) reads
setup +40.0 ps at SS and hold +6.6 ps at FF in ``func``, and +523.1 ps and
+10.6 ps in ``shift``; the frozen block read +57.9 ps and +0.8 ps under the
installed kit, and its sign-off under the updated kit reads SIGNOFF PASS
(``signoff run signoff/leda_sic_eco.toml``, runs/eco-kit-update.rst). What
changes for integration: the cell masters of 113
instances and 145 new instances in the netlist, the wires of every signal
net in the GDS and SPEF, and the timing of the Liberty models; the outline,
the pin map and the macros do not change.

Known limits
------------

- The block that ``make signoff`` builds from a clean checkout (the ``base``
  run, runs/closure.rst) meets hold at SS, TT and FF in both modes (+3.6 ps
  at FF), and every slew and capacitance is within its limit. The
  per-interface figures of this guide come from ``ijkl``, which differs
  from it by the 54 hold buffers of the hold pass after global routing and
  by its detailed route; ``ijkl`` missed hold at FF by 0.9 ps at
  ``dec_data[42]``. In sign-off the mean clock arrivals of the two blocks
  at SS, TT and FF differ by at most 0.44 ps, their port skews are 35.1 and
  36.2 ps, and their power 59.0 mW each.
- The plan's own clock-tree targets are not met: at SS the register
  insertion is 457.3 ps against 300 ps, and the register skew 100.0 ps
  against 40 ps, from the project's clock report on ``ijkl`` (OpenRCX). Each
  SRAM lies within 20 ps of its designed offset (``grid_h0`` 19.9 ps off).
  With the early-clocked SRAMs counted, the clock pins of ``clk`` spread
  194 ps at SS (ijkl).
- The final layout holds 120,803 cells (ijkl), about 2.4 times the
  requirements' estimate of 50,000.
- The fakeram macros have a typical Liberty view only. Sign-off derates it by
  10%, and the SS and FF models use it at every corner, so their arcs through
  the macros are estimates. The macros have no layout, so the stream holds
  them as empty cells. Replace them with the real SRAM layouts when you merge
  the chip's stream.
- The models are of the ``func`` mode alone, with ``scan_en`` at 0, and carry
  no power. They list VDD and VSS as plain input pins without timing.
- The LEF blocks every layer from M1 to M9 over the whole block, so nothing
  of the chip routes across it, and the M9 blockage covers the VDD and VSS
  pins too.
- OpenSTA passes no clock edge through a clock gate whose test enable is held
  at 1, so a timer of that kind leaves the gated registers untimed with the
  ``shift`` constraints. Sign-off times them.
- The DRC deck ran on 108 of 540 windows of ``ijkl`` with no violation. It
  left 113,502 markers in 16 rules that stock blocks also break, which were
  not judged (ijkl).
- The flow's ECO stage on the routed database adds no cell. It swaps data
  cells from SLVT to LVT and an SRAM's own clock taps from LVT to SLVT, so it
  cannot repair a hold miss on a path with no such cell, as at
  ``dec_data[42]`` on ``ijkl``; the hold pass after global routing now
  brings such paths to the 20 ps margin before detailed routing. The SRAM clock taps near the clock root drive up
  to about 130 um of wire, and scan chains run across clock-gated groups,
  whose clocks differ by up to 80 ps at FF, so the shift paths carry hold
  buffers. Both figures were traced on the ``efgh`` tree (efgh). The
  ``ijkl`` run rebuilt the tree, but its reports give neither wire lengths
  nor the arrival of each gated group, so they were not measured again.
