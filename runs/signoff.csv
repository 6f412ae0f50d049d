name,figure,value
tda_chan,bench_cycles,7144
tda_chan,bench_strips_per_kcycle,200
tda_chan,cell_area_um2,265931
tda_chan,core_area_um2,1.52562e+06
tda_chan,die_area_um2,1.5638e+06
tda_chan,excepted_endpoints,0
tda_chan,exceptions,4
tda_chan,hold_slack_ns,0.051713
tda_chan,period_ns,8.51
tda_chan,power_mw,44.0597
tda_chan,setup_slack_ns,0.195755
tda_chan,synth_cells,10469
tda_chan,timed_endpoints,11782
tda_chan,wire_length_um,1.33941e+06
tda_chan_eco,bench_cycles,7144
tda_chan_eco,bench_strips_per_kcycle,200
tda_chan_eco,cell_area_um2,265931
tda_chan_eco,core_area_um2,1.52562e+06
tda_chan_eco,die_area_um2,1.5638e+06
tda_chan_eco,excepted_endpoints,0
tda_chan_eco,exceptions,4
tda_chan_eco,hold_slack_ns,0.051992
tda_chan_eco,period_ns,8.51
tda_chan_eco,power_mw,44.0949
tda_chan_eco,setup_slack_ns,0.196304
tda_chan_eco,synth_cells,10295
tda_chan_eco,timed_endpoints,11782
tda_chan_eco,wire_length_um,1.34791e+06
tda_top,bench_cycles,7144
tda_top,bench_strips_per_kcycle,200
tda_top,cell_area_um2,1.05123e+06
tda_top,core_area_um2,8.86162e+06
tda_top,die_area_um2,8.99419e+06
tda_top,excepted_endpoints,1443
tda_top,exceptions,21
tda_top,hold_slack_ns,0.031697
tda_top,max_delays_ns,48.51
tda_top,period_ns,8.51
tda_top,power_mw,227.913
tda_top,setup_slack_ns,0.249775
tda_top,synth_cells,51177
tda_top,timed_endpoints,45083
tda_top,wire_length_um,3.296e+06
tda_top_eco,bench_cycles,7144
tda_top_eco,bench_strips_per_kcycle,200
tda_top_eco,cell_area_um2,1.05123e+06
tda_top_eco,core_area_um2,8.86162e+06
tda_top_eco,die_area_um2,8.99419e+06
tda_top_eco,excepted_endpoints,1443
tda_top_eco,exceptions,21
tda_top_eco,hold_slack_ns,0.031697
tda_top_eco,max_delays_ns,48.51
tda_top_eco,period_ns,8.51
tda_top_eco,power_mw,228.054
tda_top_eco,setup_slack_ns,0.249775
tda_top_eco,synth_cells,51177
tda_top_eco,timed_endpoints,45083
tda_top_eco,wire_length_um,3.296e+06
