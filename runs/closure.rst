Closure of the frozen block
===========================

The full sign-off of the routed ``efgh`` block read two misses
(signoff-full.rst): hold at FF -2.5 ps on 6 of 22,467 endpoints, and slew
at FF 324.8 ps against the Liberty's 320 ps on 11 loads of ``net6381``.
Setup at SS was +37.3 ps, under the specification's 40 ps for the kit
update. This record gives what was measured on ``efgh`` to find the causes,
the fixes that went into the next run (``ijkl``), and that run's figures.

Global route against routed parasitics (run ``delta``)
-------------------------------------------------------

``flow/slack_dump.tcl`` dumps every endpoint's slack within 150 ps at both
flow corners, and the worst load slew of every signal net of 16 loads or
more, once with the global route's estimate on ``5_1_grt.odb`` (as the
global-route repair saw it) and once with the OpenRCX parasitics of the ECO
stage on ``5_route.odb``. ``scripts/slack_delta.py`` compares them endpoint
by endpoint (routed less estimated, ps; p01 and p05 are the 1st and 5th
percentiles of that change)::

    corner check   ends    mean     p01     p05   worst min before min after under 0
    slow   min    19100   -2.75  -22.43  -14.64  -34.82      10.68     16.02       0
    slow   max      874   22.24   -3.29    6.72   -6.05      21.82     37.27       0
    fast   min    22407   -3.56  -18.70  -14.30  -29.74       9.53     -2.27      10
    fast   max        0  (no endpoint within the dumps' 150 ps in both)
    slew of 1097 nets of 16 loads or more, after over before: median 0.975, 95th 1.071, worst 1.342
      net6381 driver place6382/Y loads 97: 274.5 -> 315.3 ps
      net6532 driver place6533/Y loads 47: 313.0 -> 291.4 ps
      net6528 driver place6529/Y loads 109: 277.2 -> 272.7 ps
      net6540 driver place6541/Y loads 40: 270.7 -> 270.6 ps
      net4924 driver place4925/Y loads 93: 256.4 -> 260.9 ps

Hold at FF, by the slack that the global route left (endpoints at FF):

.. list-table::
   :header-rows: 1

   * - Slack at global route (ps)
     - Endpoints
     - Under 0 once routed
     - Worst change (ps)
   * - 0 to 10
     - 2
     - 0
     - -0.9
   * - 10 to 12
     - 583
     - 3
     - -13.9
   * - 12 to 15
     - 1,306
     - 7
     - -15.8
   * - 15 to 20
     - 5,525
     - 0
     - -17.3
   * - 20 to 25
     - 4,092
     - 0
     - -17.0
   * - 25 to 30
     - 1,579
     - 0
     - -20.4

The ten endpoints under 0 once routed all had 11.2 to 14.9 ps at global
route, most of them ``u_turbo_encoder.store.beat`` registers loaded from
``u_sequencer.cb_beat_data``. No endpoint that global routing left at 20 ps
or more fell under 0, and the worst fall among those under 20 ps was
17.3 ps. The largest falls (-20 to -30 ps) were on endpoints with 60 ps or
more to spare, mostly grid-store assembly registers.

Setup at SS, by the slack at global route: the 5 endpoints at 20 to 25 ps
gained 21.4 ps or more once routed, the 8 at 25 to 30 ps gained 7.7 ps or
more (the worst, +37.3 ps routed, is the clock gate enable of
``u_datapath.packer.storage[1]``), and those at 30 to 35 ps gained 11.1 ps
or more.

Slew: the net that failed, ``net6381``, is a placement repair buffer
(BUFx10, ``place6382``) that drives 97 loads of one logic net; its routed
slew was 1.148 times the estimate, and the worst ratio over all nets of 16
loads or more was 1.342. Its slew is the same within 3% at SS, TT and FF
(315.3, 311.7 and 324.8 ps at sign-off), so the wire, not the corner,
sets it. Five buffer-driven nets of 40 to 109 loads stood within 15% of the
limit.

Fixes in the flow (commit 9970e7e)
----------------------------------

``leda::repair_limits`` (``flow/repair_limits.tcl``), called by the tree
stage before its repair and by the global-route stage before its own:

- fanout at most 32 on every signal net (``LEDA_MAX_FANOUT``), under the
  smallest fanout (40) of the buffer-driven nets that stood within 15% of
  the slew limit;
- repair_design holds each slew 30% under its limit (``LEDA_SLEW_MARGIN``),
  so that 1.342 times the estimate stays under 320 ps;
- the global-route repair takes a hold margin of 20 ps
  (``LEDA_GRT_HOLD_MARGIN``), over the 17.3 ps that routing took from
  endpoints under 20 ps; the tree stage keeps 10 ps, since 20 ps there
  doubled its hold buffers (clock-tree.rst);
- the global-route repair takes a setup margin of 35 ps
  (``LEDA_GRT_SETUP_MARGIN``): with the smallest gain seen near the worst
  endpoints (7.7 ps), that gives the specification's 40 ps at SS.

The placement keeps the platform's settings, so the ``ijkl`` run starts from
``efgh``'s placed database (the same stamps), and its tree, global route,
detailed route, ECO and sign-off run with these fixes.

The ``ijkl`` run
----------------

``ijkl`` is the frozen RTL (ca6288d) with ``efgh``'s placed database, and
the tree, global route, detailed route and ECO of the flow above (commit
9970e7e, with the ECO of bd31924), 8 threads:

- Tree stage: 1,382 buffers in 225 nets for fanout and slew, 7,102 hold
  buffers, setup +20.06 ps and hold +9.78 ps (placement parasitics).
- Global route: 7,977 hold buffers and 13 setup buffers; 0 overflow, 14.75%
  of M2 to M7 used. Its repair of the 8,002 endpoints under the hold
  margin took 1 h 30 min of the stage's 1 h 52 min. With the global route's
  estimate: setup at SS +35.75 ps, hold at SS +18.83 ps and at FF +10.68 ps
  (50 endpoints under 20 ps, one under 15 ps), worst slew of nets of 16
  loads or more 225.0 ps.
- Detailed route: 0 violations, 52 minutes, 18.9 GB.

The routed parasitics (ECO stage, OpenRCX) moved the slack as follows
(run ``delta`` on ``ijkl``, same scripts)::

    corner check   ends    mean     p01     p05   worst min before min after under 0
    slow   min    19098   -2.87  -40.96  -14.79  -52.17      18.83     16.40       0
    slow   max      973   23.03    0.15    6.40  -11.04      35.75     57.89       0
    fast   min    22393   -3.69  -35.63  -14.55  -52.61      10.68     -3.86      35
    slew of 1396 nets of 16 loads or more, after over before: median 0.968, 95th 1.054, worst 1.181

Setup at SS came out at +57.9 ps, and no slew of those nets over 243.2 ps.
The 35 hold misses at FF (to -3.86 ps) were all inputs of ``grid_h0``,
which the global route had left at 33 to 36 ps: each fell by 31 to 52 ps.
The cause is the macro's clock, not the data: the wire from its tap buffer
to the second buffer at the macro routed with 26.5 fF against ``efgh``'s
18.0 fF on the same tree, and its stage took 89.8 ps at FF against
58.9 ps, so ``grid_h0`` was clocked 31 ps later than in ``efgh``. Every
data cell on those paths was LVT already, so the ECO had nothing to swap.

The ECO now swaps such a macro's own tap buffers (``clkbuf_macro_*``, which
drive that macro's clock pin only) to SLVT, the same footprint, so no wire
moves. Tried by hand first on ``ijkl``: the two ``grid_h0`` taps gave
+2.9 ps at FF and left setup at SS as it was; swapping two shared delay
buffers above them as well gave +4.6 ps at FF but took SS hold from 16.4
to 10.0 ps, and was not kept. The ECO stage of ``ijkl``::

    leda: routed slack before the ECO: slow setup 57.9 hold 16.4; fast setup 302.0 hold -3.9;
    leda: round 1: 78 paths under the margin, 2 cells swapped, 1 paths with none to swap
    leda: round 2: 1 paths under the margin, none with a cell left to swap
    leda: routed slack after the ECO:  slow setup 57.9 hold 16.4; fast setup 302.0 hold 2.9;

Sign-off of ``ijkl``
--------------------

``make signoff FLOW_VARIANT=ijkl`` (signoff 1.6d, -j 10, about 25 minutes
for ``signoff run``), in a checkout of bd31924 holding the RTL of ca6288d::

    PASS  electrical   (every slew and capacitance item, SS, TT and FF, both modes)
    OPEN  slack        34 of 36 items passed
            fail hold/func/FF: -0.000902 ns (at least 0), dec_data[42] to u_sequencer.cb_beat_data[42]$_DFF_P_/D; 1 of 22467 endpoints miss
            fail hold/shift/FF: -0.000902 ns (at least 0), the same endpoint
    SIGNOFF FAIL leda_sic (not signed off): 26 passed; failed: electrical; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The electrical group failed only on its stale pending row (nothing failed
under it), which is now out; the judged state is SIGNOFF OPEN on the one
hold miss.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - ``efgh``
     - ``ijkl``
   * - Setup, func, SS / TT / FF (ps)
     - +37.3 / +205.7 / +280.6
     - +57.9 / +223.6 / +294.8
   * - Setup, shift, SS / TT / FF (ps)
     - +546.5 / +660.1 / +721.8
     - +546.6 / +659.7 / +720.9
   * - Hold, both modes, SS / TT / FF (ps)
     - +12.5 / +7.7 / -2.5 (6 endpoints)
     - +8.2 / +5.0 / -0.9 (1 endpoint)
   * - Worst slew at FF (limit 320 ps)
     - 324.8 ps, 11 pins over
     - within the limit at every corner
   * - Cells in the final layout
     - 112,931
     - 120,803
   * - Cell area (um2)
     - 14,717
     - 15,274
   * - Wire length (um)
     - 514,089
     - 526,572
   * - IR drop, VDD
     - 1.17% (8.2 mV)
     - 1.17% (8.2 mV)
   * - Power at TT (mW)
     - 58.7
     - 59.0
   * - Clock-pin slew at TT (ps)
     - 38.4
     - 40.0
   * - DRC / router / LVS
     - 0 on 108 of 540 windows / 0 / pass
     - 0 / 0 / pass

The remaining miss is a port input: ``dec_data[42]`` reaches its register
through the port buffer ``input177`` alone. The global-route repair left it
at +10.7 ps (its worst endpoint all through the repair), sign-off reads
-0.9 ps, and the ECO had neither a data cell nor an SRAM tap to swap.
What is left for it: a hold buffer placed and routed by the incremental
route that the kit-update ECO stage already runs (runs/eco-kit-update.rst).

The rest of ``make signoff FLOW_VARIANT=ijkl`` (23:23 to 00:49, from the
ECO stage on): the flow checks on the placed database and the floorplan
check's failure on broken settings pass; ``make check-all`` passes the
four-state reset check (RTL, synthesized and final netlists), scan shift
through all 9 chains (10,560 flops) and the SLVT share (13.0% of 120,803
cells), and fails on the clock report at SS (register insertion 457.3 ps,
register skew 100.0 ps; every SRAM within 20 ps of its designed offset);
``make check-all-fails`` passes, each check failing on its broken input,
the new SRAM-offset case included. The target ended with::

    PASS check-all-fails
    FAIL make signoff: signoff check-all

Hold after the global-route stage (run ``grtpost``)
---------------------------------------------------

Cause of the remaining miss: the stage's repair reported its hold margin
met (``final | ... | 20.001`` in the ijkl global-route log), yet the
database that it wrote read +10.7 ps at FF on ``cb_beat_data[42]``. Between
the two the stage legalizes the repair's buffers and routes the changed
nets again, clock nets among them, and nothing times the result against the
margin. ``flow/global_route_post.tcl`` (``POST_GLOBAL_ROUTE_TCL``) times the
stage's final parasitics, repairs hold again where an endpoint is under the
margin, legalizes, routes the changed nets and writes the guides again.
Run on the ijkl ``5_1_grt.odb`` (4 threads, 156 s)::

    leda: hold after global routing, round 1: 51 endpoints under 20 ps, worst 10.7 ps
    leda:   u_sequencer.cb_beat_data[42]$_DFF_P_/D 10.7
    [INFO RSZ-0032] Inserted 50 hold buffers.
    leda: hold after global routing, round 2: 1 endpoints under 20 ps, worst 19.9 ps
    [INFO RSZ-0032] Inserted 1 hold buffers.
    leda: hold after global routing, round 3: 0 endpoints under 20 ps, worst 20.0 ps

``cb_beat_data[42]/D`` then reads +20.16 ps at FF on the global route's
parasitics. On efgh (run ``delta``) the endpoints that the global route left under
20 ps fell by up to 17.3 ps once routed, and none above 20 ps ended under
0, so the margin should hold once every endpoint enters detailed routing
at it. This trial
was not routed; the clean-checkout run is the first routed block with it.

The clean-checkout run (``base``)
---------------------------------

``make signoff`` ran in a fresh clone of commit 877b264 with an empty
``build/`` (8 threads, ``SIGNOFF_JOBS=8``), started at 01:31 UTC. During
global placement, before the tree stage had read any changed file, the
clone was fast-forwarded to 81de38a, which adds the hold pass after global
routing above (``flow/global_route_post.tcl``); every later stage ran with
it, and no earlier stage's inputs changed. The run's stages (ORFS elapsed
times)::

    synthesis 5:12, floorplan 0:34, global placement 6:21, repair 1:30,
    detailed placement 1:50, clock tree 21:19, global route 1:51:54,
    detailed route 53:04, fill 0:29, final report 8:52, stream 0:21

Synthesis gave the same 104,131 cells as ``ijkl``'s netlist, and placement,
the tree (7,102 hold buffers) and the global-route repair (7,977 hold
buffers) repeated ``ijkl``'s logs line for line. The new hold pass then
found 51 endpoints under 20 ps::

    leda: hold after global routing, round 1: 51 endpoints under 20 ps, worst 10.7 ps
    [INFO RSZ-0032] Inserted 50 hold buffers.
    leda: hold after global routing, round 2: 4 endpoints under 20 ps, worst 18.9 ps
    [INFO RSZ-0032] Inserted 4 hold buffers.
    leda: hold after global routing, round 3: 0 endpoints under 20 ps, worst 20.0 ps

Detailed routing ended with no violation in 53 minutes. The ECO stage on the
routed database read FF hold at -3.2 ps on the inputs of ``grid_h0`` (as on
``ijkl``) and swapped that macro's two clock taps to SLVT::

    leda: routed slack before the ECO: slow setup 56.0 hold 28.4; fast setup 303.2 hold -3.2;
    leda: routed slack after the ECO:  slow setup 56.0 hold 28.4; fast setup 303.2 hold 3.4;

Sign-off of the clean build, before and after by class against the
``efgh`` block that the closure started from and the ``ijkl`` block:

.. list-table::
   :header-rows: 1

   * - Class
     - ``efgh``
     - ``ijkl``
     - ``base`` (clean checkout)
   * - 1. Hold at FF (both modes)
     - -2.5 ps, 6 endpoints
     - -0.9 ps, 1 endpoint
     - +3.6 ps, none under 0 (SS +22.0, TT +15.0)
   * - 2. Slew at FF
     - 324.8 ps against 320 ps
     - within the limits
     - within the limits; electrical passes in both modes at every corner
   * - 3. Clock tree, register insertion / skew at SS (own script)
     - 460.2 / 102.3 ps
     - 457.3 / 100.0 ps
     - 457.1 / 99.0 ps (pending, clock-tree.rst)
   * - 4. Setup at SS (func)
     - +37.3 ps
     - +57.9 ps
     - +56.0 ps
   * - Cells in the final layout
     - 112,931
     - 120,803
     - 120,857

The sign-off verdict of the run was ``SIGNOFF FAIL`` on one item only::

    FAIL  slack        36 of 37 items passed, 554 s
            fail pending/*: nothing fails under the pending row leda_sic:slack: remove the row

that is, the pending row of the ``ijkl`` hold miss that this build no
longer has. The row was removed (commit 86a6f6b).

With the row out, ``signoff run signoff/leda_sic.toml --record`` on the
same build (the clone fast-forwarded to 7734c1c, which changes no input of
the frozen build; 6 jobs, 44 minutes) read::

    SIGNOFF PASS leda_sic: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks in the same ``make signoff`` (01:31 to 06:30 UTC,
4 h 59 min in all): the flow checks on the placed database and the
floorplan check's failure on broken settings pass; ``make check-all``
passes the four-state reset check on the RTL, synthesized and final
netlists, scan shift through all 9 chains (10,560 flops) and the SLVT share
(13.0% of 120,857 cells), and fails on the clock report at SS (register
insertion 457.1 ps, register skew 99.0 ps; every SRAM within 20 ps of its
designed offset); ``make check-all-fails`` passes. The target ended with::

    PASS check-all-fails
    FAIL make signoff: signoff check-all

``signoff`` there is the stale row above, ``check-all`` the clock tree,
which stands in ``signoff/pending`` (clock-tree.rst).
