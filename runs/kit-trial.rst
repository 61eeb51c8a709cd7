Kit-update trial
================

The routed ``abcd`` block (flow of commit 99ef61e) was timed at SS before any
repair, once with the installed kit and once with the updated copy written by
``flow/kit_update.py`` (``make kit-trial``). Both runs extract the routed
wires with OpenRCX, the second with M2 to M7 capacitance raised 12%, and read
the functional SDC with propagated clocks. Banned cells stay in the netlist
and are timed with the installed Liberty.

The total wire capacitance rose from 94,491 fF to 105,831 fF (x1.12). By path
class (setup slack in ps, the worst endpoint of each class)::

                 class endpoints worst inst  worst upd difference <0 upd <40 upd
              demapper      2924        4.9       -8.9      -13.8      4      25
              combiner      2178       50.8       36.3      -14.5      0       2
         lane_residual      3410       57.1       43.9      -13.2      0       0
            re_encoder      1698      139.7      126.5      -13.1      0       0
               readout       846      236.1      224.4      -11.7      0       0
            grid_store      5587       87.5       34.1      -53.5      0       1
             sequencer       767      115.9       86.8      -29.1      0       0
         register_port      2190      152.4      134.1      -18.3      0       0
            llr_packer      2531       60.9       36.5      -24.4      0       4
     input_to_register       468       71.2       58.2      -12.9      0       0
    register_to_output       119      181.5      166.9      -14.6      0       0

The datapath stages lose 12 to 15 ps, about half the plan's estimate of 30 ps
for a full logic stage. The grid store loses 54 ps on its SRAM write data
(``grid_y0.macro/wd_in``), and the packer and sequencer lose 24 to 29 ps on
clock-gate enables; the paths behind those losses were not analysed. The design holds 113 banned instances, all AOI221 (112
LVT, 1 SLVT); none lies on a class's worst path.

The routed block enters the ECO with +4.9 ps of setup slack at SS under the
installed kit, not the 40 ps that R7 asks for: the landed flow repairs setup
to 20 ps after the tree, and routing took the rest. Under the updated kit four
demapper endpoints fail, by up to 8.9 ps, before any repair. These figures are
the trial's own timing, not sign-off's.

The efgh block
--------------

The same trial on the routed ``efgh`` block (flow of 0cf051c, before its
rebuilt ECO stage; the netlist and placement are the same) with
``make kit-trial KIT_TRIAL_ODB=build/flow/results/asap7/leda_sic/efgh/6_final.odb``.
Wire capacitance rose from 80,648 fF to 90,326 fF (x1.12)::

                 class endpoints worst inst  worst upd difference <0 upd <40 upd
              demapper      2924       56.3       45.5      -10.8       0       0
              combiner      2178       49.5       27.2      -22.3       0       3
         lane_residual      3410       52.4       32.6      -19.8       0       4
            re_encoder      1699      181.2      172.3       -9.0       0       0
               readout       846      244.4      237.1       -7.3       0       0
            grid_store      5587       88.4       59.4      -29.0       0       0
             sequencer       766      187.2      160.2      -27.1       0       0
         register_port      2191      144.3      118.9      -25.4       0       0
            llr_packer      2531       37.3       14.5      -22.8       0      12
     input_to_register       468       65.1       50.2      -14.9       0       0
    register_to_output       119      223.6      217.4       -6.2       0       0

No endpoint fails under the updated kit before repair: the worst is +14.5 ps
on a clock-gate enable of the LLR packer. The datapath loses 11 to 22 ps,
the grid store 29 ps (now on a clock-gate enable, as its SRAMs are clocked
earlier), the sequencer and register port 25 to 27 ps. The block enters the
ECO with +37.3 ps of setup at SS under the installed kit, 2.7 ps short of the
40 ps that R7 asks for. The 113 banned instances are all AOI221 (112 LVT, 1
SLVT), none on a class's worst path.
