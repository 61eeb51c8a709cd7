ECO on the routed database
==========================

The full sign-off of the routed ``abcd`` block read hold at FF of -4.1 ps on
13 endpoints (signoff-full.rst). Three ways of repairing that on the routed
database were tried on the ``abcd`` block (``5_3_fillcell.odb``, run
``ecot``, 4 threads). Each extracts the database with OpenRCX and the
platform's rules, as the final report does; the worst FF hold read -6.4 ps
there (the filled database before the final report; sign-off read -4.1 ps on
the final one).

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - Hold buffers (``repair_timing -hold``, margin 5 ps) with every other
       cell held, the wires of the changed nets destroyed, incremental global
       routing, then ``detailed_route``
     - 2 hold buffers and 202 nets to route again, but the detailed router
       reworked the whole block: 1,219,703 violations at half of its first
       iteration after 9 minutes, 23 GB. Stopped. Incremental global routing
       on a database read from disk marked every net for rerouting, so the
       detailed route is as long as the first one (80 minutes).
   * - Swap one cell of each path under the margin to the next slower
       flavour (SLVT to LVT, LVT to RVT), no routing
     - 91 swaps in seven rounds, 14 paths left with no cell to swap, and
       setup at SS fell from +4.9 ps to -558.2 ps: the kit's RVT views at FF
       and SS differ in their timing arcs (STA-1111 when they are loaded).
       Not kept.
   * - SLVT to LVT swaps only, no routing (``flow/eco.tcl`` as landed)
     - 4 swaps; worst FF hold -6.4 ps to -6.2 ps. 59 of the 63 paths under
       the margin have no SLVT cell: they are scan-shift and short register
       paths through LVT hold buffers.

On the ``efgh`` block the stage found 42 paths under 3 ps at FF (worst
-2.3 ps) and no SLVT cell on any of them, so it swapped nothing. Its first
form wrote the database from the session that had extracted it, and the
sign-off of that database failed where the ``abcd`` block had passed: 33,591
V1 enclosures by M2, 1,840 M3 and 246 M2 corner spacings in the DRC deck,
about 7,000 corner spacings in the router's own check, and ten wires and
vias that the stream lost where the DEF reader joined 3 nm path ends
(``Joining path ... short-edged`` in the merge log, 14 times). Extraction
re-encodes the wires in the database. The stage now works in two sessions:
``flow/eco.tcl`` extracts, times and chooses the swaps, and
``flow/eco_apply.tcl`` applies them to the database as the detailed router
left it. The stream of the rebuilt ``efgh`` block has no joined path.

The landed stage (``make route`` runs it after detailed routing and fill) is
the third: it cannot make hold worse or touch the wires, and it reports the
routed slack at both corners before and after. It does not close a hold
miss made of LVT cells; that needs buffers and an incremental detailed route
that leaves the other nets alone, which this OpenROAD build did not do from a
database read from disk.
