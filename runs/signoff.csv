name,figure,value
alkes_ddc,bench_clocks_per_output,16
alkes_ddc,bench_input_samples_per_clock,8
alkes_ddc,cell_area_um2,6960.36
alkes_ddc,core_area_um2,22561
alkes_ddc,die_area_um2,23232.6
alkes_ddc,excepted_endpoints,52
alkes_ddc,exceptions,10
alkes_ddc,hold_slack_ns,0.009433
alkes_ddc,max_delays_ns,0.833
alkes_ddc,period_ns,0.83333
alkes_ddc,power_mw,69.5908
alkes_ddc,setup_slack_ns,0.028442
alkes_ddc,synth_cells,41642
alkes_ddc,timed_endpoints,33139
alkes_ddc,wire_length_um,320155
alkes_ddc-eco,bench_clocks_per_output,16
alkes_ddc-eco,bench_input_samples_per_clock,8
alkes_ddc-eco,cell_area_um2,6993.28
alkes_ddc-eco,core_area_um2,22561
alkes_ddc-eco,die_area_um2,23232.6
alkes_ddc-eco,excepted_endpoints,52
alkes_ddc-eco,exceptions,10
alkes_ddc-eco,hold_slack_ns,0.009719
alkes_ddc-eco,max_delays_ns,0.833
alkes_ddc-eco,period_ns,0.83333
alkes_ddc-eco,power_mw,69.3948
alkes_ddc-eco,setup_slack_ns,0.032243
alkes_ddc-eco,synth_cells,41127
alkes_ddc-eco,timed_endpoints,33139
alkes_ddc-eco,wire_length_um,333051
alkes_ddc_1g25,bench_clocks_per_output,16
alkes_ddc_1g25,bench_input_samples_per_clock,8
alkes_ddc_1g25,cell_area_um2,7216.9
alkes_ddc_1g25,core_area_um2,22561
alkes_ddc_1g25,die_area_um2,23232.6
alkes_ddc_1g25,excepted_endpoints,52
alkes_ddc_1g25,exceptions,10
alkes_ddc_1g25,hold_slack_ns,0.008937
alkes_ddc_1g25,max_delays_ns,0.8
alkes_ddc_1g25,period_ns,0.8
alkes_ddc_1g25,power_mw,72.6961
alkes_ddc_1g25,setup_slack_ns,0.030699
alkes_ddc_1g25,synth_cells,42303
alkes_ddc_1g25,timed_endpoints,33151
alkes_ddc_1g25,wire_length_um,331268
alkes_ddc_1g25_eco,bench_clocks_per_output,16
alkes_ddc_1g25_eco,bench_input_samples_per_clock,8
alkes_ddc_1g25_eco,cell_area_um2,7229.07
alkes_ddc_1g25_eco,core_area_um2,22561
alkes_ddc_1g25_eco,die_area_um2,23232.6
alkes_ddc_1g25_eco,excepted_endpoints,52
alkes_ddc_1g25_eco,exceptions,10
alkes_ddc_1g25_eco,hold_slack_ns,0.008913
alkes_ddc_1g25_eco,max_delays_ns,0.8
alkes_ddc_1g25_eco,period_ns,0.8
alkes_ddc_1g25_eco,power_mw,72.5707
alkes_ddc_1g25_eco,setup_slack_ns,0.03344
alkes_ddc_1g25_eco,synth_cells,42558
alkes_ddc_1g25_eco,timed_endpoints,33145
alkes_ddc_1g25_eco,wire_length_um,334271
alkes_ddc_1g25_lp,bench_clocks_per_output,16
alkes_ddc_1g25_lp,bench_input_samples_per_clock,8
alkes_ddc_1g25_lp,cell_area_um2,7212.17
alkes_ddc_1g25_lp,core_area_um2,22561
alkes_ddc_1g25_lp,die_area_um2,23232.6
alkes_ddc_1g25_lp,excepted_endpoints,52
alkes_ddc_1g25_lp,exceptions,10
alkes_ddc_1g25_lp,hold_slack_ns,0.011824
alkes_ddc_1g25_lp,max_delays_ns,0.8
alkes_ddc_1g25_lp,period_ns,0.8
alkes_ddc_1g25_lp,power_mw,47.566
alkes_ddc_1g25_lp,setup_slack_ns,0.010242
alkes_ddc_1g25_lp,synth_cells,42164
alkes_ddc_1g25_lp,timed_endpoints,33169
alkes_ddc_1g25_lp,wire_length_um,330343
alkes_ddc_mac3,bench_clocks_per_output,16
alkes_ddc_mac3,bench_input_samples_per_clock,8
alkes_ddc_mac3,cell_area_um2,7838.88
alkes_ddc_mac3,core_area_um2,24071.8
alkes_ddc_mac3,die_area_um2,24765.4
alkes_ddc_mac3,excepted_endpoints,52
alkes_ddc_mac3,exceptions,10
alkes_ddc_mac3,hold_slack_ns,0.012133
alkes_ddc_mac3,max_delays_ns,0.833
alkes_ddc_mac3,period_ns,0.83333
alkes_ddc_mac3,power_mw,48.1524
alkes_ddc_mac3,setup_slack_ns,0.032471
alkes_ddc_mac3,synth_cells,46840
alkes_ddc_mac3,timed_endpoints,35017
alkes_ddc_mac3,wire_length_um,369538
alkes_ddc_mac3rf,bench_clocks_per_output,16
alkes_ddc_mac3rf,bench_input_samples_per_clock,8
alkes_ddc_mac3rf,cell_area_um2,7896.35
alkes_ddc_mac3rf,core_area_um2,23437.6
alkes_ddc_mac3rf,die_area_um2,24121.9
alkes_ddc_mac3rf,excepted_endpoints,52
alkes_ddc_mac3rf,exceptions,10
alkes_ddc_mac3rf,hold_slack_ns,0.012216
alkes_ddc_mac3rf,max_delays_ns,0.833
alkes_ddc_mac3rf,period_ns,0.83333
alkes_ddc_mac3rf,power_mw,48.1803
alkes_ddc_mac3rf,setup_slack_ns,0.022768
alkes_ddc_mac3rf,synth_cells,46263
alkes_ddc_mac3rf,timed_endpoints,35081
alkes_ddc_mac3rf,wire_length_um,384884
