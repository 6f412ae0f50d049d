name,figure,value
tda_chan,bench_cycles,7144
tda_chan,bench_strips_per_kcycle,200
tda_chan,cell_area_um2,265750
tda_chan,core_area_um2,1.52562e+06
tda_chan,die_area_um2,1.5638e+06
tda_chan,excepted_endpoints,0
tda_chan,exceptions,4
tda_chan,hold_slack_ns,0.053543
tda_chan,period_ns,8.51
tda_chan,power_mw,43.9637
tda_chan,setup_slack_ns,0.182833
tda_chan,synth_cells,10469
tda_chan,timed_endpoints,11782
tda_chan,wire_length_um,1.33778e+06
tda_chan_eco,bench_cycles,7144
tda_chan_eco,bench_strips_per_kcycle,200
tda_chan_eco,cell_area_um2,265750
tda_chan_eco,core_area_um2,1.52562e+06
tda_chan_eco,die_area_um2,1.5638e+06
tda_chan_eco,excepted_endpoints,0
tda_chan_eco,exceptions,4
tda_chan_eco,hold_slack_ns,0.05266
tda_chan_eco,period_ns,8.51
tda_chan_eco,power_mw,44.0003
tda_chan_eco,setup_slack_ns,0.182897
tda_chan_eco,synth_cells,10295
tda_chan_eco,timed_endpoints,11782
tda_chan_eco,wire_length_um,1.3463e+06
tda_top,bench_cycles,7144
tda_top,bench_strips_per_kcycle,200
tda_top,cell_area_um2,1.02522e+06
tda_top,core_area_um2,9.11529e+06
tda_top,die_area_um2,9.25114e+06
tda_top,excepted_endpoints,1352
tda_top,exceptions,20
tda_top,hold_slack_ns,-0.010214
tda_top,max_delays_ns,48.51
tda_top,period_ns,8.51
tda_top,power_mw,221.018
tda_top,setup_slack_ns,-1.49673
tda_top,synth_cells,48354
tda_top,timed_endpoints,42846
tda_top,wire_length_um,3.41207e+06
