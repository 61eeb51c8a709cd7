name,figure,value
leda_sic,bench_alloc_cycles,7180
leda_sic,bench_far_to_llr_cycles,6176
leda_sic,cell_area_um2,15273.7
leda_sic,core_area_um2,50254.3
leda_sic,die_area_um2,52029.8
leda_sic,die_aspect,1.4
leda_sic,excepted_endpoints,308
leda_sic,exceptions,26
leda_sic,hold_slack_ns,-0.000902
leda_sic,max_delays_ns,1
leda_sic,period_ns,1
leda_sic,power_mw,58.9996
leda_sic,setup_slack_ns,0.057858
leda_sic,synth_cells,104131
leda_sic,timed_endpoints,45180
leda_sic,wire_length_um,526572
