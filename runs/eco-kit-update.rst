Kit-update ECO
==============

The first part records the trial on ``efgh``; the section "The frozen
block (ijkl)" at the end records the ECO on the frozen routed block.

efgh trial
----------

The kit-update ECO was tried on the routed ``efgh`` block
(``6_final.odb``, RTL of ca6288d, flow of a575a95) ahead of the frozen
block, with ``make eco ECO_FROM=efgh`` (``flow/eco_kit.mk``). The updated
kit is the copy that ``make kit-update`` writes under
``build/kit_update/asap7``. The results are in ``build/eco/efgh``.

The stage runs in separate OpenROAD sessions, because a database written
from a session that ran ``extract_parasitics`` fails DRC (eco.rst):

#. ``flow/eco_kit_extract.tcl`` extracts the frozen block with the updated
   rules, writes the SPEF and times it.
#. ``flow/eco_kit_edit.tcl`` reads the frozen block, the updated Liberty at
   SS and FF and that SPEF. It replaces every banned instance, repairs setup
   and hold, legalizes the new cells with every other cell locked, takes the
   wires off each net whose pins changed or moved, computes pin access and
   routes those nets globally.
#. ``flow/eco_kit_route.tcl`` routes the nets without wires in detail, fills
   the rows and counts what changed.
#. ``flow/eco_kit_extract.tcl`` extracts the result, and
   ``flow/eco_kit_swap.tcl`` gives the driver of each net past Liberty's
   slew or capacitance limit the SLVT flavour of its cell, which moves no
   wire.
#. The result is extracted and timed again in both modes, streamed, and
   checked by ``scripts/banned_cells.py``.

Banned cells
~~~~~~~~~~~~

The frozen ``efgh`` block holds 113 banned instances, all AOI221x1 (112
LVT, 1 SLVT), as the kit trial found (kit-trial.rst). It has no x1 SLVT
flip-flop, because the flow keeps the scan flops out of SLVT. Each AOI221x1
is replaced by the AO221x1 and the INVx2 of its own Vt. Their widths add up
to the AOI221x1's (0.540 + 0.216 = 0.756 um), so the pair takes the old
cell's place and orientation and no other cell moves. The AO221x1 keeps the
old instance's name and input nets, and the inverter drives the old output
net. ``flow/eco_kit_edit.tcl`` writes the list to ``replaced.txt``. Other
banned gates would take their non-inverting twin and an inverter and be
legalized, and an x1 SLVT flip-flop its LVT flavour. Neither occurs on this
block.

``scripts/banned_cells.py`` takes the banned cells as those that the
updated Liberty drops at SS, TT and FF, and fails unless that set equals
``banned_cells.txt`` of the kit update and every one of them falls under
the update's rules by name. It then counts the banned instances of a
database, a netlist or a DEF, and fails on any master that is in neither
the updated cell LEF nor the macros. On the frozen netlist it reports::

    banned_cells: the update drops 80 cells at SS, TT and FF, as its list says
    banned_cells: 112938 instances of 125 masters in build/flow/results/asap7/leda_sic/efgh/6_final.v
    banned_cells:   AOI221x1_ASAP7_75t_L                112  AOI of 5 inputs
    banned_cells:   AOI221x1_ASAP7_75t_SL                 1  AOI of 5 inputs
    BANNED CELLS FAIL: 113 banned instances in build/flow/results/asap7/leda_sic/efgh/6_final.v

``make eco-banned-fails ECO_FROM=efgh`` runs it on the frozen database and
passes only because the check fails there::

    banned_cells: 276146 instances of 140 masters in build/flow/results/asap7/leda_sic/efgh/6_final.odb
    BANNED CELLS FAIL: 113 banned instances in build/flow/results/asap7/leda_sic/efgh/6_final.odb
    PASS eco-banned-fails: the check fails on the frozen block

On the routed ECO database (``5_route.odb``, run by hand, since the stage
stopped before ``6_final.odb``, see below)::

    banned_cells: 276425 instances of 138 masters in build/eco/efgh/5_route.odb
    BANNED CELLS PASS: no banned instance in build/eco/efgh/5_route.odb


Timing
~~~~~~

The frozen block was extracted with the installed and with the updated
rules and timed in ``func`` with the installed Liberty, which still holds
the banned cells (``make eco-before`` and the first step of ``make eco``).
The updated rules cost 22.8 ps of setup at SS, as the kit trial found, and
move FF hold from -2.5 ps to -2.0 ps on 5 endpoints::

    mode   corner      setup       hold  setup<0   hold<0
    installed rules
    func   SS        37.3       13.8        0        0
    func   TT       204.0        7.7        0        0
    func   FF       278.6       -2.5        0        6
    updated rules
    func   SS        14.5       13.8        0        0
    func   TT       192.5        7.5        0        0
    func   FF       269.0       -2.0        0        5

The edit session reads the updated Liberty at SS and FF with the frozen
block's SPEF from the updated rules. The replaced cells' nets keep their
routed parasitics where the pin names match, and the new nets have none
until they are routed. Its own figures::

    eco_kit_edit:   170 s  slack after the replacement, before repair: SS setup 14.5 hold 13.8; FF setup 269.0 hold -2.0;
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 130 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 128 hold buffers.
    eco_kit_edit:   191 s  slack after hold repair: SS setup 14.5 hold 13.8; FF setup 269.0 hold 8.0;

Setup at SS keeps its 14.5 ps, because no replaced cell lies on a path
within the 5 ps repair margin of that slack. The hold buffers take FF hold
to the 8 ps margin, which is left for the wires that the new nets get when
they are routed. The Liberty's slew limit was missed by the frozen block
under the updated rules on one net (334.6 ps against 320 ps, the net of 98
loads that sign-off found at 324.8 ps with the installed rules).
``flow/eco_kit_swap.tcl`` treats it after routing.

The routed result, extracted with the updated rules and timed with the
updated Liberty in ``func`` (``route_func.txt``)::

    mode   corner      setup       hold  setup<0   hold<0
    func   SS        15.1       14.5        0        0
    func   TT       191.9       12.8        0        0
    func   FF       268.5        7.5        0        0

The slew miss stays: 18 pins of ``net6381`` (98 loads, driven by
``place6382``, BUFx10) read up to 334.7 ps against 320 ps.
``flow/eco_kit_swap.tcl`` gave the driver its SLVT flavour, which left 14
pins over the limit, up to 331.7 ps::

    eco_kit_swap:  181 s  18 pins break a slew or capacitance limit; slack: SS hold 14.5 setup 15.1; TT hold 12.8 setup 191.9; FF hold 7.5 setup 268.5;
    eco_kit_swap:  187 s  1 drivers swapped to SLVT (swaps.txt); slack: SS hold 14.5 setup 15.1; TT hold 12.8 setup 191.9; FF hold 7.5 setup 268.5;
    ECO KIT SWAP FAIL: 14 pins still break a slew or capacitance limit: _182679_/B _182675_/A1 _182674_/A1 _182583_/A1 place6379/A

The wire of this net, not its driver, sets the slew. It needs a buffer that
takes its far loads, placed and routed in the edit step like the hold
buffers.

Routing
~~~~~~~

The edit session removes the filler and decap cells, opens incremental
global routing, makes its edits, and legalizes the 354 new and replaced
cells with every other cell locked (``Max displacement`` 1.8 um, no
failure). It takes the wires off the 639 routed nets whose pins changed or
moved (880 nets with the new ones, ``rerouted_nets.txt``), closes
incremental global routing and writes ``eco_placed.odb``. The router then
routes only the nets without wires in its first passes, because the others
count as routed. It still runs its pin access over the whole block (about
13 minutes at 5 threads) and passes over the whole die in the first two
iterations (about 15 minutes each).

Three routing attempts were made:

#. In the edit session, with the router's own pin access: 1,488 markers
   after the first iteration and 383 after the second, then the third
   stopped after about 45 minutes::

       [ERROR DRT-1231] Pin u_reg_file.carrier\[0\].active_mod_q\[3\]$_SDFF_PN0_/SI does not have access point
       [ERROR DRT-1231] Pin u_sequencer.cb_beat_data\[21\]$_DFF_P_/SE does not have access point

   Both nets (``net9526``, a scan input of 3 pins, and ``net7696``, a scan
   enable branch of 13 pins) kept their wires, and no new cell stands
   beside either flip-flop.
#. With ``pin_access`` run in the edit session ahead of
   ``global_route -end_incremental`` and ``detailed_route -no_pin_access``:
   ``pin_access`` took the wires off every net (114,298 of 114,298 signal
   nets had none in the database written after it), so the router routed
   the whole block, with 20,673 markers after a first iteration of 24
   minutes. Stopped, and ``pin_access`` taken out of the edit step.
#. ``flow/eco_kit_route.tcl`` in a session of its own on the edit step's
   database, with the router's own pin access, after taking the wires off
   the two nets that attempt 1 named (``release_pins.txt``; a stop on
   DRT-1231 adds to that list and routes again).

The third attempt routed clean::

    [INFO DRT-0199]   Number of violations = 1490.      (first iteration)
    [INFO DRT-0199]   Number of violations = 0.         (seventh iteration)
    eco_kit_route:  2854 s  detailed routing took 47.5 minutes in 1 attempts, 0 router markers
    eco_kit_route:  2868 s  cells added 241, removed 0, resized 113, moved 0; 158012 filler and decap cells

The route is incremental in what it changes: 882 nets had no wires, and
every other net kept its wires. Its time is not: 47.5 minutes at 5
threads with another routing run on the machine, against 49 minutes at 8
threads for the whole block in the flow, because pin access and the first
two iterations cover the whole die. It peaked at about 16.6 GB.

Before and after
~~~~~~~~~~~~~~~~

Setup and hold are the worst slack in ps in ``func``, from this stage's own
timing (OpenRCX, OpenSTA, one session with SS, TT and FF), not sign-off's.
"Installed" is the frozen block with the installed rules and Liberty,
"updated" the frozen block with the updated rules and the installed
Liberty, and "ECO" the routed result (``5_route.odb``) with the updated
rules and Liberty.

.. list-table::
   :header-rows: 1

   * - Figure
     - Installed
     - Updated
     - ECO
   * - Banned instances
     - 113
     - 113
     - 0
   * - Setup at SS
     - +37.3
     - +14.5
     - +15.1
   * - Setup at TT
     - +204.0
     - +192.5
     - +191.9
   * - Setup at FF
     - +278.6
     - +269.0
     - +268.5
   * - Hold at SS
     - +13.8
     - +13.8
     - +14.5
   * - Hold at TT
     - +7.7
     - +7.5
     - +12.8
   * - Hold at FF
     - -2.5 (6 endpoints)
     - -2.0 (5 endpoints)
     - +7.5
   * - Slew over Liberty's limit
     - net6381 (sign-off: 324.8 ps)
     - 18 pins, up to 334.6 ps
     - 18 pins, up to 334.7 ps; 14 pins, up to 331.7 ps, after the swap
   * - Cells added
     -
     -
     - 241 (113 inverters, 128 hold buffers)
   * - Cells removed
     -
     -
     - 0 (the 113 replaced cells keep their names as AO221x1)
   * - Cells resized
     -
     -
     - 113 (AOI221x1 to AO221x1 in place)
   * - Cells moved
     -
     -
     - 0
   * - Nets rerouted
     -
     -
     - 882 (880 changed, 2 released for DRT-1231)
   * - Router markers
     - 0
     -
     - 0

Not run or open
~~~~~~~~~~~~~~~

- ``make eco`` stops at ``flow/eco_kit_swap.tcl`` on the slew of
  ``net6381``, so ``6_final.odb`` and its stream were not written, the
  result's ``shift`` mode was not timed, and
  ``signoff run signoff/leda_sic_eco.toml -D variant=efgh`` was not run.
  ``signoff validate`` passes on the configuration.
- The net needs a buffer in the edit step (a load split, then one more
  incremental route of about 50 minutes).
- ``signoff/leda_sic_eco.toml`` keeps placement with only the filler
  excepted. Whether sign-off's frozen check counts the 113 cells that
  change master in place as moved has not been seen.
- The DRT-1231 retry in ``flow/eco_kit_route.tcl`` has not run: the two
  pins of the first attempt were released before routing.
- The database that attempt 3 routed was checked to lack wires on only the
  880 changed nets before routing.

The frozen block (ijkl)
-----------------------

``make eco ECO_FROM=ijkl`` on the routed ``ijkl`` block (``6_final.odb``,
RTL of ca6288d, flow of 9970e7e with the ECO stage of bd31924), 5 threads,
with a second flow run on the machine.

Banned cells and edit
~~~~~~~~~~~~~~~~~~~~~

The frozen block holds the same 113 banned instances as ``efgh`` (112
AOI221x1 in LVT, 1 in SLVT) and no x1 SLVT flip-flop, and
``make eco-banned-fails ECO_FROM=ijkl`` passes because the check fails on
it::

    BANNED CELLS FAIL: 113 banned instances in build/flow/results/asap7/leda_sic/ijkl/6_final.odb
    PASS eco-banned-fails: the check fails on the frozen block

The frozen block extracted with the installed rules (``make eco-before``)
and with the updated rules, both timed in ``func`` with the installed
Liberty (this stage's own timing, OpenRCX and OpenSTA)::

    mode   corner      setup       hold  setup<0   hold<0
    installed rules
    func   SS        57.9        6.8        0        0
    func   TT       223.7        5.0        0        0
    func   FF       295.1        0.8        0        0
    updated rules
    func   SS        35.0        9.7        0        0
    func   TT       213.1        7.6        0        0
    func   FF       286.3        3.2        0        0

The updated rules cost 22.9 ps of setup at SS, as on ``efgh``. The edit
session replaced the 113 cells by AO221x1 and an inverter each, in place,
and repaired hold with 32 buffers::

    eco_kit_edit:   135 s  slack after the replacement, before repair: SS setup 35.0 hold 9.7; FF setup 286.3 hold 3.2;
    eco_kit_edit:   148 s  slack after hold repair: SS setup 35.0 hold 25.3; FF setup 286.3 hold 8.2;
    eco_kit_edit:   161 s  713 nets changed, 568 wires taken off (rerouted_nets.txt)

Detailed routing
~~~~~~~~~~~~~~~~

The incremental detailed route (only the nets without wires) did not
serve on this block. Over two sessions it stopped four times on DRT-1231,
40 to 45 minutes into each attempt, each time on pins of nets that the ECO
had not touched, 6 to 22 um from the nearest changed cell::

    [ERROR DRT-1231] Pin u_reg_file.carrier\[0\].active_mod_q\[3\]$_SDFF_PN0_/SI does not have access point
    [ERROR DRT-1231] Pin u_reg_file.carrier\[6\].active_amp_q\[29\]$_SDFF_PN1_/SE does not have access point
    [ERROR DRT-1231] Pin u_sequencer.enc_nre\[5\]$_DFF_P_/D does not have access point

(and ``u_datapath.packer.storage[11].data[40]/SI``). With the wires of
those four nets taken off as well, the third attempt of the second session
ran its 64 iterations and ended at 552 markers, the count unchanged from
the fifth iteration on (1,756, 870, 777, 555, 552, ...): 202 of them M2
spacing between old clock wires and the rails, 138 end-of-line keep-outs
on M2 and 43 shorts on M2. The router does not clear markers that lie
between wires it keeps. 131.7 minutes of routing were spent in those
three attempts (``eco_kit_route.incremental.log``).

``flow/eco_kit_route.tcl`` now takes the wires off every signal net and
routes them all again on the guides of the incremental global route, with
every cell where the edit step put it; the incremental mode stays behind
``ECO_KIT_ROUTE_INCREMENTAL=1``.

That route (``make eco ECO_FROM=ijkl``, commit 6e088a3, 5 threads beside
the flow's own detailed route) took 76.0 minutes in one attempt and ended
with no marker::

    [INFO DRT-0199]   Number of violations = 0.
    eco_kit_route:  4559 s  detailed routing took 76.0 minutes in 1 attempts, 0 router markers
    eco_kit_route:  4574 s  cells added 145, removed 0, resized 113, moved 0; 157825 filler and decap cells

The slew swap found nothing to do (``eco_kit_swap: 0 pins break a slew or
capacitance limit``), since the frozen block's fanout bound left no net
near its limit, and the result streamed and passed the banned-cell
check::

    BANNED CELLS PASS: no banned instance in build/eco/ijkl/6_final.odb

Before and after (ijkl)
~~~~~~~~~~~~~~~~~~~~~~~

Worst slack in ps from this stage's own timing (OpenRCX, OpenSTA, SS, TT
and FF in one session). "Installed" is the frozen block with the installed
rules and Liberty, "updated" the frozen block with the updated rules and
the installed Liberty, "ECO" the result (``6_final.odb``) with the updated
rules and Liberty.

.. list-table::
   :header-rows: 1

   * - Figure
     - Installed
     - Updated
     - ECO
   * - Banned instances
     - 113
     - 113
     - 0
   * - Setup at SS / TT / FF, ``func``
     - +57.9 / +223.7 / +295.1
     - +35.0 / +213.1 / +286.3
     - +40.0 / +215.1 / +288.8
   * - Hold at SS / TT / FF, ``func``
     - +6.8 / +5.0 / +0.8
     - +9.7 / +7.6 / +3.2
     - +23.1 / +17.8 / +6.6
   * - Setup / hold at SS, TT, FF, ``shift``
     - not timed
     - not timed
     - +523.1, +639.6, +703.5 / +42.9, +24.4, +10.6
   * - Cells added
     -
     -
     - 145 (113 inverters, 32 hold buffers)
   * - Cells removed / resized / moved
     -
     -
     - 0 / 113 (AOI221x1 to AO221x1 in place) / 0
   * - Nets changed by the edit
     -
     -
     - 713 (their wires taken off before the global route)
   * - Nets routed in detail
     -
     -
     - all 121,357 signal nets with wires, on the incremental guides
   * - Router markers
     - 0
     -
     - 0

The routed result reads 5 ps more setup at SS than the edit step did on
the frozen wires (+40.0 against +35.0 ps); the cause was not traced.

Sign-off of the ECO (ijkl)
~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/leda_sic_eco.toml -D variant=ijkl --record`` (6 jobs).
The first run failed the frozen check only on its own configuration
(``frozen.except names that match no change: FILLER_*``); the exception was
taken out. The second run, 41 minutes::

    FAIL  size         1 of 2 items passed, 82 s
            fail mapped: 2 cell types with no Liberty and no [[macro]] entry: AOI221x1_ASAP7_75t_L, AOI221x1_ASAP7_75t_SL
    ERROR equiv        0 of 1 items passed, 88 s
    PASS  frozen       6 of 6 items passed, 390 s
    PASS  slack        36 of 36 items passed, 575 s
    PASS  corners      17 of 17 items passed, 576 s
    PASS  lvs          7 of 7 items passed, 636 s
    PASS  routing      7 of 7 items passed, 1432 s
    PASS  ir           2 of 2 items passed, 1630 s
    ERROR gatesim      11 of 12 items passed, 1655 s
    PASS  drc          3 of 3 items passed, 2436 s
    SIGNOFF FAIL leda_sic_eco-ijkl (not signed off): 26 passed; failed: gatesim, size, equiv

Every other group passed, with setup +40.0 ps at SS and hold +6.6 ps at FF
under the updated Liberty and extraction rules, 59.2 mW, and the updated
cell LEF in the routing check. The three failures lie in the gate-level
reference, ``files.synth``: the frozen synthesized netlist holds the 113
AOI221x1 instances, which the updated Liberty no longer has.
``scripts/eco_netlist.py`` now writes that netlist with the ECO's own
replacements (the non-inverting twin on the instance's name, an INVx2 of
the same Vt as ``NAME_kit_inv``), ``make eco`` builds it as
``synth_eco.v``, and the configuration names it. The sign-off runs below
read the version that applied the twin rule itself (seen failing on a list
that bans NAND2x1, which it has no rule for); it was then changed to apply
the edit step's own list, ``replaced.txt``, so that no rule is written
twice. The new version writes the same netlist body on ``ijkl`` (compared
with ``diff``, header line aside) and fails when the list leaves out a
banned instance (seen with the list cut to four rows). With it::

    PASS  size         2 of 2 items passed, 39 s
    PASS  equiv        6 of 6 items passed, 74 s
    SIGNOFF PARTIAL leda_sic_eco-ijkl (not signed off): 2 passed; ...

The project's own checks on the ECO database (``make eco-checks``): the
four-state reset check on the RTL and both netlists, scan shift through all
9 chains (10,560 flops) and the SLVT share (13.0% of 120,948 cells) pass,
and the banned-cell count passes; the clock report fails at SS on the
plan's targets as on the frozen block (insertion 470.2 ps, skew 104.2 ps
with the updated rules), and reads ``grid_h0`` 20.9 ps off its designed
offset (-139.1 against -160 ps), 0.9 ps over the 20 ps allowed. The views
of the ECO database (``make -j2 views VIEWS_FROM=build/eco/ijkl
VIEWS_KIT=build/kit_update/asap7``) took 6.5 minutes and passed the views
check.

The full run with that reference (``-j 8``, 36 minutes) passed::

    PASS  gatesim      22 of 22 items passed, 1592 s
    PASS  drc          3 of 3 items passed, 2113 s
    SIGNOFF PASS leda_sic_eco-ijkl: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures are in ``runs/signoff.csv`` (``leda_sic_eco-ijkl``): setup
+40.0 ps at SS with OCV and hold +6.6 ps, both modes, 59.2 mW.
