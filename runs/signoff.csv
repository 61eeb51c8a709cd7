name,figure,value
leda_sic,bench_alloc_cycles,7180
leda_sic,bench_far_to_llr_cycles,6176
leda_sic,cell_area_um2,14601.2
leda_sic,core_area_um2,50254.3
leda_sic,die_area_um2,52029.8
leda_sic,die_aspect,1.4
leda_sic,excepted_endpoints,308
leda_sic,exceptions,26
leda_sic,hold_slack_ns,0.002966
leda_sic,max_delays_ns,1
leda_sic,period_ns,1
leda_sic,power_mw,63.0394
leda_sic,setup_slack_ns,0.058539
leda_sic,synth_cells,104509
leda_sic,timed_endpoints,46166
leda_sic,wire_length_um,507686
leda_sic_eco-base,bench_alloc_cycles,7180
leda_sic_eco-base,bench_far_to_llr_cycles,6176
leda_sic_eco-base,cell_area_um2,14607.2
leda_sic_eco-base,core_area_um2,50254.3
leda_sic_eco-base,die_area_um2,52029.8
leda_sic_eco-base,die_aspect,1.4
leda_sic_eco-base,excepted_endpoints,308
leda_sic_eco-base,exceptions,26
leda_sic_eco-base,hold_slack_ns,0.005963
leda_sic_eco-base,max_delays_ns,1
leda_sic_eco-base,period_ns,1
leda_sic_eco-base,power_mw,63.2558
leda_sic_eco-base,setup_slack_ns,0.009776
leda_sic_eco-base,synth_cells,104630
leda_sic_eco-base,timed_endpoints,46166
leda_sic_eco-base,wire_length_um,507768
leda_sic_eco-ijkl,bench_alloc_cycles,7180
leda_sic_eco-ijkl,bench_far_to_llr_cycles,6176
leda_sic_eco-ijkl,cell_area_um2,15276
leda_sic_eco-ijkl,core_area_um2,50254.3
leda_sic_eco-ijkl,die_area_um2,52029.8
leda_sic_eco-ijkl,die_aspect,1.4
leda_sic_eco-ijkl,excepted_endpoints,308
leda_sic_eco-ijkl,exceptions,26
leda_sic_eco-ijkl,hold_slack_ns,0.006598
leda_sic_eco-ijkl,max_delays_ns,1
leda_sic_eco-ijkl,period_ns,1
leda_sic_eco-ijkl,power_mw,59.2039
leda_sic_eco-ijkl,setup_slack_ns,0.040032
leda_sic_eco-ijkl,synth_cells,104244
leda_sic_eco-ijkl,timed_endpoints,45180
leda_sic_eco-ijkl,wire_length_um,526615
