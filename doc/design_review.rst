Design review
=============

The plan was reviewed before design work by reading it against the
requirements and the locked limits. Each finding below was shown with a
concrete failing case. The table gives the fix and the test or run that covers
it, and says where that test has not run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - In back-to-back allocations the next ``dec_last`` was accepted about 194
       cycles into the cancel phase, but its encode could start only when the
       readout freed ``rm_buffer`` about 830 cycles later, so its first LLR came
       about 7,000 cycles after its last far bit.
     - serious
     - The ``dec_last`` beat is held until the readout's final ``rm_buffer``
       read has been issued. The latency figure covers every allocation.
     - Bench run ``workload`` prints ``alloc_cycles`` and ``far_to_llr_cycles``
       together; every run prints its largest ``far_to_llr_cycles``. Passes:
       7,180 and 6,176 (commit ca6288d).
   * - R2
     - With K = 56, f1 = 19, f2 = 42 the step 2 f2 = 84 exceeds K, the
       add-and-select recursion never returns below K, and Π(4) = 76.
     - serious
     - 2 f2 and f1 + f2 are reduced modulo K when the descriptor is accepted.
     - ``model/check_model.py`` (every legal K, and a failing run without the
       reduction); bench run ``sweep`` at K = 40, 56, 112, 144, 160 and random K;
       ``workload`` at K = 6,144. All pass.
   * - R3
     - One lane needs 6,147 + 2,048 = 8,195 cycles against 7,300, and with
       about 12,000 repair buffers the nearest-to-50,000 rule could pick it.
     - serious
     - LANES is 2 or 3.
     - ``workload`` passes at LANES = 2. The first placed run has 114,771 cells
       (runs/trial-placement.rst), so the nearest legal LANES is 2.
   * - R4
     - The core applied a register write before ``reg_ack`` rose, and a set
       spread over several registers could be taken half old and half new.
     - serious
     - Staging registers and one commit write per carrier; the descriptor takes
       the active set whole; ``STATUS`` shows the generation taken.
     - Bench run ``commit``: a descriptor accepted in every cycle from the
       commit's request to its acknowledge, failing on any mixed set. Passes.
   * - R5
     - A synchronous reset with the lanes stopped by their clock gates, or a
       grid word half assembled, gave those registers no edge, and stale state
       corrupted the next allocation.
     - serious
     - The synchronized reset forces every clock-gate enable, and each minimum
       reset length covers its synchronizer and one gated edge.
     - Bench run ``reset_core`` (minimum length, pipeline full and stalled, half
       word) passes, and sign-off's gate-level simulation passes it on the
       synthesized and final netlists of the clean-checkout ``base`` block,
       from three random starts and from all ones (runs/closure.rst).
   * - R6
     - Sign-off extracts with the installed rules unless a corner names its own,
       so the 12% capacitance rise would never be timed in the ECO.
     - serious
     - ``leda_sic_eco`` names the updated Liberty, extraction rules and cell LEF.
     - ``signoff run signoff/leda_sic_eco.toml`` times SS, TT and FF with
       the updated Liberty and rules and routes against the updated cell
       LEF; it reads SIGNOFF PASS on the ECO of the release run ``base`` at
       95b5e44 (runs/release-1.0.rst), as it did on the ECO of ``ijkl``
       (runs/eco-kit-update.rst).
   * - R7
     - A 25 ps margin on the pin-field buses left the lanes and demapper,
       repaired to near 0 ps, to lose 30 ps to the capacitance rise and 10 to
       15 ps for each replaced banned cell.
     - serious
     - The frozen design keeps 40 ps of setup slack at SS and at most 30% SLVT.
     - Kit-update trial on the routed ``efgh`` block (runs/kit-trial.rst):
       the path classes lose 6 to 29 ps under the updated kit, and no
       endpoint fails before repair (worst +14.5 ps). The global route now
       repairs setup to 35 ps, and the full sign-off of the ``base`` block
       built from a clean checkout reads +56.0 ps at SS (runs/closure.rst);
       SLVT is 13.0% of its final cells (``make check-all``). The ECO on
       ``ijkl`` keeps +40.0 ps at SS under the updated kit in sign-off
       (runs/eco-kit-update.rst), and the ECO of the release run at 95b5e44
       keeps +27.7 ps (runs/release-1.0.rst). Met.
   * - R8
     - With the first macro order the clock entry lay near x = 184 um of 240,
       lengthening the trunk to the south-west sinks by about 64 um.
     - minor
     - The north gap for pins and clock entry lies between ``grid_h0`` and
       ``grid_y1``, near the middle.
     - The project's clock-tree report at SS on the routed ``ijkl`` block
       (OpenRCX, runs/closure.rst), which counts register clock pins only and
       holds each SRAM to its designed offset: 457.3 ps of insertion and
       100.0 ps of skew, against 300 ps and 40 ps (457.1 and 99.0 ps on the
       clean-checkout ``base`` block). Not met; the depth of the tree and
       the spread inside the gated groups set them, and the best of three
       hand-built trees (``tree3``) reached 334.7 ps and 37.3 ps at the tree
       stage only (runs/clock-tree.rst). The release run at 95b5e44 reads
       457.1 and 99.0 ps on the frozen block and 470.5 and 103.3 ps on its
       ECO (runs/release-1.0.rst). Sign-off's clocks check passes
       (clock-pin slew 41.7 ps, port skew 35.1 ps on ``base``).
   * - R9
     - A 1.4:1 core with a 5 um margin gave a 1.378:1 die, outside the locked
       1.386 to 1.414.
     - minor
     - The die is sized at 1.4:1 and the core derived from it.
     - ``scripts/check_floorplan.py`` on the placed database (1.400), and
       the ``die_aspect`` goal in the full sign-offs of ``ijkl`` and of the
       release run at 95b5e44 (1.400). Both pass.
   * - R10
     - If the composite constellation carries the legacy labelling, the near
       sign-bit LLR must flip where the far bit is 0, not 1.
     - serious
     - The specification derives the rule from the legacy tables.
     - ``model/check_model.py`` checks every composite point; the bench
       compares LLR signs bit-exactly. Both pass.
   * - R11
     - ``cells = 100000`` allows a synthesized netlist of 150,000 cells.
     - minor
     - Not changed. The limit is a ceiling; LANES is at its smallest legal
       value, and the specification gives the measured size of each unit and
       the corrected planned size of about 105,000 synthesized cells.
     - Sign-off's ``size`` check passes in the full sign-off of the ``ijkl``
       block (1.0005e+05 cells by its own count, buffers and ties aside); the
       release run at 95b5e44 reads 104,131 synthesized cells and 120,857 in
       the final layout (README), against both the estimate of about 50,000
       and the planned 105,000.
   * - S1
     - A core reset in mid-traffic dropped every ready while the sources held
       their current beats, so after the reset the grid, channel and ``dec``
       streams stayed one allocation apart and every LLR was wrong.
     - serious
     - ``CONTROL.run``, cleared by a core reset, holds every ready low until
       software restarts all three streams at one allocation.
     - Bench run ``reset_core``: the sources drop their packets and the next
       allocation is bit-exact. Passes.
   * - S2
     - With a failed far decode the decoder may send no packet, and the engine
       then cancels the next carrier's far signal from this carrier's grid.
     - serious
     - The nth packets of the three streams form one allocation, and a
       descriptor's skip flag discards that allocation's grid and channel
       packets.
     - Bench run ``malformed`` (case ``skip``) followed by a bit-exact
       allocation. Passes.
   * - S3
     - A short core reset during a register read could let the register port
       sample the read data while the core repeated the read after reset.
     - serious
     - ``rst_n`` lasts at least 40 ns, the read-data register is not loaded in
       reset, and a request pending across the reset is acknowledged without a
       write.
     - Bench run ``reset_both`` (``rst_n`` in each cycle of a register
       transfer). Passes.
   * - S4
     - Accepting ``dec_last`` while the readout was "about to" release
       ``rm_buffer`` let a stall of ``llr_ready`` or a late channel beat delay the
       next encode by 500 cycles, past the 6,200-cycle bound.
     - serious
     - ``dec_last`` is accepted only after the final ``rm_buffer`` read has been
       issued.
     - Bench runs ``backpressure`` and ``lategrid`` print ``far_to_llr_cycles``;
       the largest over all runs is 6,176.
