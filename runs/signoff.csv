name,figure,value
exchange,bench_samples_per_cycle,2
exchange,cell_area_um2,3616.64
exchange,core_area_um2,13026.4
exchange,die_area_um2,13543.3
exchange,excepted_endpoints,0
exchange,exceptions,2
exchange,hold_slack_ns,0.003279
exchange,period_ns,0.941
exchange,power_mw,105.367
exchange,setup_slack_ns,0.049067
exchange,synth_cells,12411
exchange,timed_endpoints,25436
exchange,wire_length_um,185952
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
slice-base,bench_samples_per_cycle,2
slice-base,cell_area_um2,1860.2
slice-base,core_area_um2,50843
slice-base,die_area_um2,51899.9
slice-base,excepted_endpoints,704
slice-base,exceptions,8
slice-base,hold_slack_ns,0.007872
slice-base,max_delays_ns,4.941
slice-base,period_ns,0.941
slice-base,power_mw,201.981
slice-base,setup_slack_ns,0.099989
slice-base,synth_cells,3956
slice-base,timed_endpoints,10634
slice-base,wire_length_um,392361
slice-reduced,bench_samples_per_cycle,2
slice-reduced,cell_area_um2,1769.5
slice-reduced,core_area_um2,46674.1
slice-reduced,die_area_um2,47704.1
slice-reduced,excepted_endpoints,704
slice-reduced,exceptions,8
slice-reduced,hold_slack_ns,0.003709
slice-reduced,max_delays_ns,4.941
slice-reduced,period_ns,0.941
slice-reduced,power_mw,201.63
slice-reduced,setup_slack_ns,0.075591
slice-reduced,synth_cells,3956
slice-reduced,timed_endpoints,10634
slice-reduced,wire_length_um,390879
