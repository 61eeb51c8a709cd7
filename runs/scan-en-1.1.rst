Scan enable on the release 1.1 blocks
=====================================

Both mode constraints hold ``scan_en`` constant by case analysis, so neither
the flow nor sign-off times its delay (doc/design_review.rst, C14). This run
times it on the routed blocks of the release 1.1 build (commit bb780fb,
variant ``base``, runs/release-1.1.rst) with ``make check-scan-en`` and
``make check-scan-en-fails`` as committed in d802e75 (``scripts/scan_en_report.tcl``),
one OpenROAD session of 4 threads for each corner, on 27 December.

How it was timed
----------------

Each session reads the routed database, its SPEF and the Liberty of one
corner, then a copy of the ``shift`` constraints with two edits. The case
analysis on ``scan_en`` is dropped, and ``scan_en`` joins the ``clk`` inputs,
so it gets what every shift input gets: an input delay of 4 ns at most and
0 ns at least, counted from the mean clock arrival at the registers, and the
``BUFx2_ASAP7_75t_R`` port driver. Clocks are propagated, with 5% OCV.

- Frozen block: ``build/flow/results/asap7/leda_sic/base/6_final.odb`` and
  the flow's ``6_final.spef`` (OpenRCX), with the installed kit's Liberty::

      make check-scan-en CHECKS_FINAL_ODB=build/flow/results/asap7/leda_sic/base/6_final.odb \
        CHECKS_SPEF=build/flow/results/asap7/leda_sic/base/6_final.spef

- ECO: ``build/eco/base/6_final.odb`` and ``eco_updated.spef``, the ECO's
  own extraction under the updated rules, with the updated kit's Liberty::

      make check-scan-en CHECKS_FINAL_ODB=build/eco/base/6_final.odb \
        CHECKS_SPEF=build/eco/base/eco_updated.spef \
        CHECKS_SCAN_EN_KIT=build/kit_update/asap7 CHECKS_SCAN_EN_LABEL=leda_sic_eco

The fakeram macros' typical view serves every corner. Sign-off's own
parasitics (``signoff/leda_sic/parasitics``) were not read. Each session took
about 1.5 minutes, most of it reading the SPEF twice.

The figure of each pin is its arrival less the moment that the tester drives
the port, which is the clock arrival at the constraints' reference register
plus the input delay. It includes the port driver. The budget is the shift
period less the tester's 4 ns, so ``scan_en`` must settle at every ``SE`` pin
within 6 ns of the tester's drive.

Results
-------

On both blocks ``scan_en`` reaches every ``SE`` pin of the netlist, 10,560
of SDFH flops and 562 of clock gates and clones (11,122), through 1,063
buffers and no inverter, and drives no other load. Times in ps:

.. list-table::
   :header-rows: 1

   * - Block
     - Corner
     - Latest arrival
     - Earliest arrival
     - Worst transition
     - Setup slack
     - Hold slack
     - Budget left
   * - ``leda_sic``
     - SS
     - 622.6
     - 96.8
     - 105.2
     - +5,212.1
     - +59.1
     - 5,377.4
   * - ``leda_sic``
     - TT
     - 470.7
     - 66.7
     - 79.6
     - +5,413.9
     - +30.8
     - 5,529.3
   * - ``leda_sic``
     - FF
     - 385.9
     - 49.7
     - 69.3
     - +5,523.9
     - +18.1
     - 5,614.1
   * - ``leda_sic_eco``
     - SS
     - 643.6
     - 101.3
     - 109.2
     - +5,192.6
     - +63.6
     - 5,356.4
   * - ``leda_sic_eco``
     - TT
     - 481.8
     - 69.7
     - 83.0
     - +5,399.5
     - +33.0
     - 5,518.2
   * - ``leda_sic_eco``
     - FF
     - 394.8
     - 51.9
     - 72.3
     - +5,511.8
     - +19.3
     - 5,605.2

Every session passed. The latest pin at SS is
``u_datapath.lane[0].antenna1.channel[0]`` on the frozen block, 13 buffers
from the port, and ``u_datapath.lane[0].combine.part_high[1][73]`` on the
ECO, 12 buffers from it. The report of the frozen block at SS::

    4000.0 4251.7 v input external delay
      19.8 4271.6 v scan_en (in)
      50.1 4321.6 v fanout7936/Y (BUFx4_ASAP7_75t_L)
    ...
      43.1 4871.7 v wire7625/Y (BUFx12_ASAP7_75t_L)
       2.6 4874.4 v u_datapath.lane[0].antenna1.channel[0]$_DFF_P_/SE (SDFHx3_ASAP7_75t_L)
    latest arrival: 4874.4 ps at u_datapath.lane[0].antenna1.channel[0]$_DFF_P_/SE, 622.6 ps after the tester drives scan_en at 4251.7 ps (input delay 4000.0000 ps)
    budget: 6000.0 ps (the shift period of 10000 ps less the input delay of 4000 ps), 5377.4 ps left
    PASS scan_en_report leda_sic SS

The least setup slack is at the ``SE`` pin of the clock gate clone
``u_datapath.lane[0].antenna1.gate.icg_clone6`` on both blocks, whose setup
time (69.5 ps at SS on the frozen block) is larger than a flop's. With that
slack a tester could drive ``scan_en`` up to 9.19 ns after the clock edge
(ECO at SS, counted as the input delay is) and still meet every ``SE`` setup
check. The hold slack assumes that the tester may change ``scan_en`` at the
clock edge itself, as the constraints' minimum input delay of 0 ns allows.

Each session's worst setup and hold slack in ``shift`` equals, within
0.1 ps, the one that sign-off recorded for the same block and corner (frozen
setup +696.6, +762.7 and +795.7 ps, hold +27.7, +12.0 and +1.9 ps; ECO
+691.4, +758.2 and +791.7 ps, +28.0, +16.0 and +7.3 ps). Dropping the case
analysis therefore changed neither figure, and no ``scan_en`` path sets
them.

``make check-scan-en-fails`` on the frozen block failed both broken inputs
at SS as it should::

    FAIL scan_en_report leda_sic SS: scan_en settles 622.6 ps after the tester drives it, over the budget of 100.0 ps
    PASS scan_en_fails/budget: the check failed as it should
    FAIL scan_en_report leda_sic SS: 1 of the netlist's 11122 SE pins are not reached from scan_en
    FAIL scan_en_report leda_sic SS: scan_en reaches 11121 SE pins, the netlist has 11122
    PASS scan_en_fails/cut: the check failed as it should

The second input is the frozen block with the ``SE`` pin of
``u_cb_readout.bits_left[10]``, the first SDFH instance by name,
disconnected in the session.

What was not checked
--------------------

The transition at the ``SE`` pins is reported, not judged. The figures
assume the edge of the constraints' port driver, not the tester's own.
``make check-all`` does not run the check, so ``make signoff`` does not
either, and these figures come from this run alone.
