name,figure,value
lane,bench_samples_per_cycle,2
lane,cell_area_um2,1459.63
lane,core_area_um2,4358.6
lane,die_area_um2,4650.67
lane,excepted_endpoints,0
lane,exceptions,2
lane,hold_slack_ns,0.003301
lane,period_ns,0.941
lane,power_mw,20.2705
lane,setup_slack_ns,0.094914
lane,synth_cells,7857
lane,timed_endpoints,8428
lane,wire_length_um,48002.1
