name,figure,value
weipa_demod,bench_fft4096_cycles,24583
weipa_demod,bench_missed_windows,0
weipa_demod,cell_area_um2,2.47752e+06
weipa_demod,core_area_um2,6.67144e+06
weipa_demod,die_area_um2,6.78351e+06
weipa_demod,excepted_endpoints,360
weipa_demod,exceptions,17
weipa_demod,hold_slack_ns,0.060788
weipa_demod,max_delays_ns,18
weipa_demod,period_ns,10
weipa_demod,power_mw,33.1142
weipa_demod,setup_slack_ns,0.134402
weipa_demod,synth_cells,121964
weipa_demod,timed_endpoints,92579
weipa_demod,wire_length_um,9.38016e+06
