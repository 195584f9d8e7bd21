name,figure,value
exchange,bench_samples_per_cycle,2
exchange,cell_area_um2,3433.23
exchange,core_area_um2,12675.9
exchange,die_area_um2,13183.2
exchange,excepted_endpoints,0
exchange,exceptions,2
exchange,hold_slack_ns,0.004654
exchange,period_ns,0.941
exchange,power_mw,105.483
exchange,setup_slack_ns,0.078563
exchange,synth_cells,12411
exchange,timed_endpoints,25436
exchange,wire_length_um,195545
lane,bench_samples_per_cycle,2
lane,cell_area_um2,1486.99
lane,core_area_um2,4270.42
lane,die_area_um2,4493.91
lane,excepted_endpoints,0
lane,exceptions,2
lane,hold_slack_ns,0.008441
lane,period_ns,0.941
lane,power_mw,20.3786
lane,setup_slack_ns,0.0877
lane,synth_cells,7886
lane,timed_endpoints,8428
lane,wire_length_um,48145.9
slice-base,bench_samples_per_cycle,2
slice-base,cell_area_um2,1884.25
slice-base,core_area_um2,49174.4
slice-base,die_area_um2,50207.5
slice-base,excepted_endpoints,704
slice-base,exceptions,8
slice-base,hold_slack_ns,0.011218
slice-base,max_delays_ns,4.941
slice-base,period_ns,0.941
slice-base,power_mw,202.937
slice-base,setup_slack_ns,0.090882
slice-base,synth_cells,3958
slice-base,timed_endpoints,10634
slice-base,wire_length_um,395091
slice-reduced,bench_samples_per_cycle,2
slice-reduced,cell_area_um2,2039.25
slice-reduced,core_area_um2,45142.3
slice-reduced,die_area_um2,46148.6
slice-reduced,excepted_endpoints,704
slice-reduced,exceptions,8
slice-reduced,hold_slack_ns,0.010747
slice-reduced,max_delays_ns,4.941
slice-reduced,period_ns,0.941
slice-reduced,power_mw,203.726
slice-reduced,setup_slack_ns,0.039319
slice-reduced,synth_cells,3958
slice-reduced,timed_endpoints,10634
slice-reduced,wire_length_um,400453
