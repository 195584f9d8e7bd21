name,figure,value
exchange,bench_samples_per_cycle,2
exchange,cell_area_um2,3435.67
exchange,core_area_um2,12597.1
exchange,die_area_um2,13103.3
exchange,excepted_endpoints,0
exchange,exceptions,2
exchange,hold_slack_ns,0.00541
exchange,period_ns,0.941
exchange,power_mw,105.453
exchange,setup_slack_ns,0.072301
exchange,synth_cells,12411
exchange,timed_endpoints,25436
exchange,wire_length_um,195377
lane,bench_samples_per_cycle,2
lane,cell_area_um2,1458.41
lane,core_area_um2,4232.63
lane,die_area_um2,4454.71
lane,excepted_endpoints,0
lane,exceptions,2
lane,hold_slack_ns,0.00368
lane,period_ns,0.941
lane,power_mw,20.2582
lane,setup_slack_ns,0.06962
lane,synth_cells,7857
lane,timed_endpoints,8428
lane,wire_length_um,46715.5
slice-base,bench_samples_per_cycle,2
slice-base,cell_area_um2,1819.63
slice-base,core_area_um2,49174.4
slice-base,die_area_um2,50207.5
slice-base,excepted_endpoints,704
slice-base,exceptions,8
slice-base,hold_slack_ns,0.00618
slice-base,max_delays_ns,4.941
slice-base,period_ns,0.941
slice-base,power_mw,201.696
slice-base,setup_slack_ns,0.026083
slice-base,synth_cells,3952
slice-base,timed_endpoints,10634
slice-base,wire_length_um,403434
slice-reduced,bench_samples_per_cycle,2
slice-reduced,cell_area_um2,1899.83
slice-reduced,core_area_um2,45142.3
slice-reduced,die_area_um2,46148.6
slice-reduced,excepted_endpoints,704
slice-reduced,exceptions,8
slice-reduced,hold_slack_ns,0.011541
slice-reduced,max_delays_ns,4.941
slice-reduced,period_ns,0.941
slice-reduced,power_mw,202.087
slice-reduced,setup_slack_ns,0.034527
slice-reduced,synth_cells,3952
slice-reduced,timed_endpoints,10634
slice-reduced,wire_length_um,409503
