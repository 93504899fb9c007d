name,figure,value
ojai_dfe,bench_latency_cycles,58
ojai_dfe,bench_latency_spread_cycles,0
ojai_dfe,bench_symbols_per_cycle,10
ojai_dfe,cell_area_um2,891575
ojai_dfe,core_area_um2,4.03567e+06
ojai_dfe,die_area_um2,4.1267e+06
ojai_dfe,excepted_endpoints,5192
ojai_dfe,exceptions,16
ojai_dfe,hold_slack_ns,0.127655
ojai_dfe,max_delays_ns,13.3
ojai_dfe,period_ns,13.333
ojai_dfe,power_mw,123.439
ojai_dfe,setup_slack_ns,0.315399
ojai_dfe,synth_cells,84049
ojai_dfe,timed_endpoints,47293
ojai_dfe,wire_length_um,4.038e+06
ojai_dfe_sqi_worst,bench_latency_cycles,58
ojai_dfe_sqi_worst,bench_latency_spread_cycles,0
ojai_dfe_sqi_worst,bench_symbols_per_cycle,10
ojai_dfe_sqi_worst,cell_area_um2,893255
ojai_dfe_sqi_worst,core_area_um2,4.03567e+06
ojai_dfe_sqi_worst,die_area_um2,4.1267e+06
ojai_dfe_sqi_worst,excepted_endpoints,5226
ojai_dfe_sqi_worst,exceptions,16
ojai_dfe_sqi_worst,hold_slack_ns,0.127685
ojai_dfe_sqi_worst,max_delays_ns,13.3
ojai_dfe_sqi_worst,period_ns,13.333
ojai_dfe_sqi_worst,power_mw,119.167
ojai_dfe_sqi_worst,setup_slack_ns,0.321318
ojai_dfe_sqi_worst,synth_cells,82621
ojai_dfe_sqi_worst,timed_endpoints,47390
ojai_dfe_sqi_worst,wire_length_um,4.07175e+06
