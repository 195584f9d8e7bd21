name,figure,value
exchange,bench_samples_per_cycle,2
exchange,cell_area_um2,3438.72
exchange,core_area_um2,12675.9
exchange,die_area_um2,13183.2
exchange,excepted_endpoints,0
exchange,exceptions,2
exchange,hold_slack_ns,0.005573
exchange,period_ns,0.941
exchange,power_mw,105.321
exchange,setup_slack_ns,0.082432
exchange,synth_cells,12411
exchange,timed_endpoints,25436
exchange,wire_length_um,192384
lane,bench_samples_per_cycle,2
lane,cell_area_um2,1482.51
lane,core_area_um2,4270.42
lane,die_area_um2,4493.91
lane,excepted_endpoints,0
lane,exceptions,2
lane,hold_slack_ns,0.006202
lane,period_ns,0.941
lane,power_mw,20.3378
lane,setup_slack_ns,0.094265
lane,synth_cells,7857
lane,timed_endpoints,8428
lane,wire_length_um,47740.4
lane-eco,bench_samples_per_cycle,2
lane-eco,cell_area_um2,1482.51
lane-eco,core_area_um2,4270.42
lane-eco,die_area_um2,4493.91
lane-eco,excepted_endpoints,0
lane-eco,exceptions,2
lane-eco,hold_slack_ns,0.006226
lane-eco,period_ns,0.941
lane-eco,power_mw,20.3859
lane-eco,setup_slack_ns,0.094768
lane-eco,synth_cells,7886
lane-eco,timed_endpoints,8428
lane-eco,wire_length_um,50051.6
slice-base,bench_samples_per_cycle,2
slice-base,cell_area_um2,1934.98
slice-base,core_area_um2,49174.4
slice-base,die_area_um2,50207.5
slice-base,excepted_endpoints,704
slice-base,exceptions,8
slice-base,hold_slack_ns,0.008353
slice-base,max_delays_ns,4.941
slice-base,period_ns,0.941
slice-base,power_mw,202.775
slice-base,setup_slack_ns,0.054313
slice-base,synth_cells,3946
slice-base,timed_endpoints,10634
slice-base,wire_length_um,413444
slice-eco-base,bench_samples_per_cycle,2
slice-eco-base,cell_area_um2,1934.98
slice-eco-base,core_area_um2,49174.4
slice-eco-base,die_area_um2,50207.5
slice-eco-base,excepted_endpoints,704
slice-eco-base,exceptions,8
slice-eco-base,hold_slack_ns,0.008353
slice-eco-base,max_delays_ns,4.941
slice-eco-base,period_ns,0.941
slice-eco-base,power_mw,202.967
slice-eco-base,setup_slack_ns,0.054688
slice-eco-base,synth_cells,3946
slice-eco-base,timed_endpoints,10634
slice-eco-base,wire_length_um,413444
slice-eco-reduced,bench_samples_per_cycle,2
slice-eco-reduced,cell_area_um2,1903.77
slice-eco-reduced,core_area_um2,45142.3
slice-eco-reduced,die_area_um2,46148.6
slice-eco-reduced,excepted_endpoints,704
slice-eco-reduced,exceptions,8
slice-eco-reduced,hold_slack_ns,0.008069
slice-eco-reduced,max_delays_ns,4.941
slice-eco-reduced,period_ns,0.941
slice-eco-reduced,power_mw,202.82
slice-eco-reduced,setup_slack_ns,0.07937
slice-eco-reduced,synth_cells,3946
slice-eco-reduced,timed_endpoints,10634
slice-eco-reduced,wire_length_um,403934
slice-reduced,bench_samples_per_cycle,2
slice-reduced,cell_area_um2,1903.77
slice-reduced,core_area_um2,45142.3
slice-reduced,die_area_um2,46148.6
slice-reduced,excepted_endpoints,704
slice-reduced,exceptions,8
slice-reduced,hold_slack_ns,0.008069
slice-reduced,max_delays_ns,4.941
slice-reduced,period_ns,0.941
slice-reduced,power_mw,202.628
slice-reduced,setup_slack_ns,0.07937
slice-reduced,synth_cells,3946
slice-reduced,timed_endpoints,10634
slice-reduced,wire_length_um,403934
