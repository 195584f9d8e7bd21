name,figure,value
exchange,bench_samples_per_cycle,2
exchange,cell_area_um2,3441.39
exchange,core_area_um2,12675.9
exchange,die_area_um2,13183.2
exchange,excepted_endpoints,0
exchange,exceptions,2
exchange,hold_slack_ns,0.003949
exchange,period_ns,0.941
exchange,power_mw,83.7929
exchange,setup_slack_ns,0.069941
exchange,synth_cells,12437
exchange,timed_endpoints,25468
exchange,wire_length_um,193019
exchange-1200,bench_samples_per_cycle,2
exchange-1200,cell_area_um2,3441.39
exchange-1200,core_area_um2,12675.9
exchange-1200,die_area_um2,13183.2
exchange-1200,excepted_endpoints,0
exchange-1200,exceptions,2
exchange-1200,hold_slack_ns,0.003949
exchange-1200,period_ns,0.833
exchange-1200,power_mw,94.7669
exchange-1200,setup_slack_ns,0.045141
exchange-1200,synth_cells,12437
exchange-1200,timed_endpoints,25468
exchange-1200,wire_length_um,193019
lane,bench_samples_per_cycle,2
lane,cell_area_um2,1525
lane,core_area_um2,4446.78
lane,die_area_um2,4676.8
lane,excepted_endpoints,0
lane,exceptions,2
lane,hold_slack_ns,0.008536
lane,period_ns,0.941
lane,power_mw,17.0312
lane,setup_slack_ns,0.097973
lane,synth_cells,8192
lane,timed_endpoints,8636
lane,wire_length_um,48646.5
lane-1200,bench_samples_per_cycle,2
lane-1200,cell_area_um2,1525
lane-1200,core_area_um2,4446.78
lane-1200,die_area_um2,4676.8
lane-1200,excepted_endpoints,0
lane-1200,exceptions,2
lane-1200,hold_slack_ns,0.008536
lane-1200,period_ns,0.833
lane-1200,power_mw,19.2358
lane-1200,setup_slack_ns,0.0451
lane-1200,synth_cells,8192
lane-1200,timed_endpoints,8636
lane-1200,wire_length_um,48646.5
slice-1200-base,bench_samples_per_cycle,2
slice-1200-base,cell_area_um2,2020.35
slice-1200-base,core_area_um2,49174.4
slice-1200-base,die_area_um2,50207.5
slice-1200-base,excepted_endpoints,848
slice-1200-base,exceptions,8
slice-1200-base,hold_slack_ns,0.009378
slice-1200-base,max_delays_ns,4.833
slice-1200-base,period_ns,0.833
slice-1200-base,power_mw,191.287
slice-1200-base,setup_slack_ns,0.020318
slice-1200-base,synth_cells,4344
slice-1200-base,timed_endpoints,11126
slice-1200-base,wire_length_um,449220
slice-1200-reduced,bench_samples_per_cycle,2
slice-1200-reduced,cell_area_um2,2068.33
slice-1200-reduced,core_area_um2,45142.3
slice-1200-reduced,die_area_um2,46148.6
slice-1200-reduced,excepted_endpoints,848
slice-1200-reduced,exceptions,8
slice-1200-reduced,hold_slack_ns,0.010422
slice-1200-reduced,max_delays_ns,4.833
slice-1200-reduced,period_ns,0.833
slice-1200-reduced,power_mw,191.641
slice-1200-reduced,setup_slack_ns,0.025224
slice-1200-reduced,synth_cells,4344
slice-1200-reduced,timed_endpoints,11126
slice-1200-reduced,wire_length_um,445634
slice-base,bench_samples_per_cycle,2
slice-base,cell_area_um2,2020.35
slice-base,core_area_um2,49174.4
slice-base,die_area_um2,50207.5
slice-base,excepted_endpoints,848
slice-base,exceptions,8
slice-base,hold_slack_ns,0.009378
slice-base,max_delays_ns,4.941
slice-base,period_ns,0.941
slice-base,power_mw,169.22
slice-base,setup_slack_ns,0.083321
slice-base,synth_cells,4344
slice-base,timed_endpoints,11126
slice-base,wire_length_um,449220
slice-reduced,bench_samples_per_cycle,2
slice-reduced,cell_area_um2,2068.33
slice-reduced,core_area_um2,45142.3
slice-reduced,die_area_um2,46148.6
slice-reduced,excepted_endpoints,848
slice-reduced,exceptions,8
slice-reduced,hold_slack_ns,0.010422
slice-reduced,max_delays_ns,4.941
slice-reduced,period_ns,0.941
slice-reduced,power_mw,169.534
slice-reduced,setup_slack_ns,0.084424
slice-reduced,synth_cells,4344
slice-reduced,timed_endpoints,11126
slice-reduced,wire_length_um,445634
