name,figure,value
tda_chan,bench_cycles,7144
tda_chan,bench_strips_per_kcycle,200
tda_chan,cell_area_um2,266038
tda_chan,core_area_um2,1.52562e+06
tda_chan,die_area_um2,1.5638e+06
tda_chan,excepted_endpoints,0
tda_chan,exceptions,4
tda_chan,hold_slack_ns,0.052217
tda_chan,period_ns,8.51
tda_chan,power_mw,43.9724
tda_chan,setup_slack_ns,0.12239
tda_chan,synth_cells,10469
tda_chan,timed_endpoints,11782
tda_chan,wire_length_um,1.34261e+06
tda_chan_eco,bench_cycles,7144
tda_chan_eco,bench_strips_per_kcycle,200
tda_chan_eco,cell_area_um2,265949
tda_chan_eco,core_area_um2,1.52562e+06
tda_chan_eco,die_area_um2,1.5638e+06
tda_chan_eco,excepted_endpoints,0
tda_chan_eco,exceptions,4
tda_chan_eco,hold_slack_ns,0.047145
tda_chan_eco,period_ns,8.51
tda_chan_eco,power_mw,44.0001
tda_chan_eco,setup_slack_ns,0.086164
tda_chan_eco,synth_cells,10295
tda_chan_eco,timed_endpoints,11782
tda_chan_eco,wire_length_um,1.34948e+06
