name,figure,value
exchange,bench_samples_per_cycle,2
exchange,cell_area_um2,3404.72
exchange,core_area_um2,12675.9
exchange,die_area_um2,13183.2
exchange,excepted_endpoints,0
exchange,exceptions,2
exchange,hold_slack_ns,0.006072
exchange,period_ns,0.941
exchange,power_mw,84.9537
exchange,setup_slack_ns,0.075337
exchange,synth_cells,12470
exchange,timed_endpoints,25468
exchange,wire_length_um,195651
exchange-1200,bench_samples_per_cycle,2
exchange-1200,cell_area_um2,3404.72
exchange-1200,core_area_um2,12675.9
exchange-1200,die_area_um2,13183.2
exchange-1200,excepted_endpoints,0
exchange-1200,exceptions,2
exchange-1200,hold_slack_ns,0.006072
exchange-1200,period_ns,0.833
exchange-1200,power_mw,95.2674
exchange-1200,setup_slack_ns,0.050538
exchange-1200,synth_cells,12470
exchange-1200,timed_endpoints,25468
exchange-1200,wire_length_um,195651
lane,bench_samples_per_cycle,2
lane,cell_area_um2,1487.19
lane,core_area_um2,4270.42
lane,die_area_um2,4493.91
lane,excepted_endpoints,0
lane,exceptions,2
lane,hold_slack_ns,0.005948
lane,period_ns,0.941
lane,power_mw,16.9345
lane,setup_slack_ns,0.11409
lane,synth_cells,7905
lane,timed_endpoints,8432
lane,wire_length_um,47831.2
lane-1200,bench_samples_per_cycle,2
lane-1200,cell_area_um2,1487.19
lane-1200,core_area_um2,4270.42
lane-1200,die_area_um2,4493.91
lane-1200,excepted_endpoints,0
lane-1200,exceptions,2
lane-1200,hold_slack_ns,0.005948
lane-1200,period_ns,0.833
lane-1200,power_mw,18.9218
lane-1200,setup_slack_ns,0.0509
lane-1200,synth_cells,7905
lane-1200,timed_endpoints,8432
lane-1200,wire_length_um,47831.2
slice-1200-base,bench_samples_per_cycle,2
slice-1200-base,cell_area_um2,2040.76
slice-1200-base,core_area_um2,49174.4
slice-1200-base,die_area_um2,50207.5
slice-1200-base,excepted_endpoints,704
slice-1200-base,exceptions,8
slice-1200-base,hold_slack_ns,0.008201
slice-1200-base,max_delays_ns,4.833
slice-1200-base,period_ns,0.833
slice-1200-base,power_mw,190.273
slice-1200-base,setup_slack_ns,0.033073
slice-1200-base,synth_cells,3952
slice-1200-base,timed_endpoints,10634
slice-1200-base,wire_length_um,428168
slice-1200-reduced,bench_samples_per_cycle,2
slice-1200-reduced,cell_area_um2,2035.28
slice-1200-reduced,core_area_um2,45142.3
slice-1200-reduced,die_area_um2,46148.6
slice-1200-reduced,excepted_endpoints,704
slice-1200-reduced,exceptions,8
slice-1200-reduced,hold_slack_ns,0.010536
slice-1200-reduced,max_delays_ns,4.833
slice-1200-reduced,period_ns,0.833
slice-1200-reduced,power_mw,190.526
slice-1200-reduced,setup_slack_ns,0.051058
slice-1200-reduced,synth_cells,3952
slice-1200-reduced,timed_endpoints,10634
slice-1200-reduced,wire_length_um,424499
slice-base,bench_samples_per_cycle,2
slice-base,cell_area_um2,2040.76
slice-base,core_area_um2,49174.4
slice-base,die_area_um2,50207.5
slice-base,excepted_endpoints,704
slice-base,exceptions,8
slice-base,hold_slack_ns,0.008201
slice-base,max_delays_ns,4.941
slice-base,period_ns,0.941
slice-base,power_mw,169.821
slice-base,setup_slack_ns,0.087073
slice-base,synth_cells,3952
slice-base,timed_endpoints,10634
slice-base,wire_length_um,428168
slice-reduced,bench_samples_per_cycle,2
slice-reduced,cell_area_um2,2035.28
slice-reduced,core_area_um2,45142.3
slice-reduced,die_area_um2,46148.6
slice-reduced,excepted_endpoints,704
slice-reduced,exceptions,8
slice-reduced,hold_slack_ns,0.010536
slice-reduced,max_delays_ns,4.941
slice-reduced,period_ns,0.941
slice-reduced,power_mw,170.048
slice-reduced,setup_slack_ns,0.110258
slice-reduced,synth_cells,3952
slice-reduced,timed_endpoints,10634
slice-reduced,wire_length_um,424499
