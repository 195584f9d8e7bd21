name,figure,value
exchange,bench_samples_per_cycle,2
exchange,cell_area_um2,3456.67
exchange,core_area_um2,12675.9
exchange,die_area_um2,13183.2
exchange,excepted_endpoints,0
exchange,exceptions,2
exchange,hold_slack_ns,0.009747
exchange,period_ns,0.941
exchange,power_mw,105.448
exchange,setup_slack_ns,0.067828
exchange,synth_cells,12450
exchange,timed_endpoints,25436
exchange,wire_length_um,199113
exchange-1200,bench_samples_per_cycle,2
exchange-1200,cell_area_um2,3456.67
exchange-1200,core_area_um2,12675.9
exchange-1200,die_area_um2,13183.2
exchange-1200,excepted_endpoints,0
exchange-1200,exceptions,2
exchange-1200,hold_slack_ns,0.009747
exchange-1200,period_ns,0.833
exchange-1200,power_mw,118.938
exchange-1200,setup_slack_ns,0.027721
exchange-1200,synth_cells,12450
exchange-1200,timed_endpoints,25436
exchange-1200,wire_length_um,199113
lane,bench_samples_per_cycle,2
lane,cell_area_um2,1489.06
lane,core_area_um2,4270.42
lane,die_area_um2,4493.91
lane,excepted_endpoints,0
lane,exceptions,2
lane,hold_slack_ns,0.006293
lane,period_ns,0.941
lane,power_mw,20.4034
lane,setup_slack_ns,0.106371
lane,synth_cells,7899
lane,timed_endpoints,8428
lane,wire_length_um,47731.8
lane-1200,bench_samples_per_cycle,2
lane-1200,cell_area_um2,1489.06
lane-1200,core_area_um2,4270.42
lane-1200,die_area_um2,4493.91
lane-1200,excepted_endpoints,0
lane-1200,exceptions,2
lane-1200,hold_slack_ns,0.006293
lane-1200,period_ns,0.833
lane-1200,power_mw,22.8856
lane-1200,setup_slack_ns,0.037567
lane-1200,synth_cells,7899
lane-1200,timed_endpoints,8428
lane-1200,wire_length_um,47731.8
slice-1200-base,bench_samples_per_cycle,2
slice-1200-base,cell_area_um2,1980.69
slice-1200-base,core_area_um2,49174.4
slice-1200-base,die_area_um2,50207.5
slice-1200-base,excepted_endpoints,704
slice-1200-base,exceptions,8
slice-1200-base,hold_slack_ns,0.011847
slice-1200-base,max_delays_ns,4.833
slice-1200-base,period_ns,0.833
slice-1200-base,power_mw,229.699
slice-1200-base,setup_slack_ns,0.007658
slice-1200-base,synth_cells,3952
slice-1200-base,timed_endpoints,10634
slice-1200-base,wire_length_um,424276
slice-1200-reduced,bench_samples_per_cycle,2
slice-1200-reduced,cell_area_um2,2000.49
slice-1200-reduced,core_area_um2,45142.3
slice-1200-reduced,die_area_um2,46148.6
slice-1200-reduced,excepted_endpoints,704
slice-1200-reduced,exceptions,8
slice-1200-reduced,hold_slack_ns,0.011629
slice-1200-reduced,max_delays_ns,4.833
slice-1200-reduced,period_ns,0.833
slice-1200-reduced,power_mw,229.849
slice-1200-reduced,setup_slack_ns,0.01182
slice-1200-reduced,synth_cells,3952
slice-1200-reduced,timed_endpoints,10634
slice-1200-reduced,wire_length_um,422352
slice-base,bench_samples_per_cycle,2
slice-base,cell_area_um2,1980.69
slice-base,core_area_um2,49174.4
slice-base,die_area_um2,50207.5
slice-base,excepted_endpoints,704
slice-base,exceptions,8
slice-base,hold_slack_ns,0.011847
slice-base,max_delays_ns,4.941
slice-base,period_ns,0.941
slice-base,power_mw,204.102
slice-base,setup_slack_ns,0.061658
slice-base,synth_cells,3952
slice-base,timed_endpoints,10634
slice-base,wire_length_um,424276
slice-reduced,bench_samples_per_cycle,2
slice-reduced,cell_area_um2,2000.49
slice-reduced,core_area_um2,45142.3
slice-reduced,die_area_um2,46148.6
slice-reduced,excepted_endpoints,704
slice-reduced,exceptions,8
slice-reduced,hold_slack_ns,0.011629
slice-reduced,max_delays_ns,4.941
slice-reduced,period_ns,0.941
slice-reduced,power_mw,204.23
slice-reduced,setup_slack_ns,0.07672
slice-reduced,synth_cells,3952
slice-reduced,timed_endpoints,10634
slice-reduced,wire_length_um,422352
