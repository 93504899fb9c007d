name,figure,value
ojai_dfe,bench_landing_early,6
ojai_dfe,bench_landing_late,6
ojai_dfe,bench_latency_cycles,58
ojai_dfe,bench_latency_spread_cycles,0
ojai_dfe,bench_symbols_per_cycle,10
ojai_dfe,cell_area_um2,873548
ojai_dfe,core_area_um2,4.03567e+06
ojai_dfe,die_area_um2,4.1267e+06
ojai_dfe,excepted_endpoints,5220
ojai_dfe,exceptions,16
ojai_dfe,hold_slack_ns,0.132596
ojai_dfe,max_delays_ns,13.3
ojai_dfe,period_ns,13.333
ojai_dfe,power_mw,116.583
ojai_dfe,setup_slack_ns,0.398345
ojai_dfe,synth_cells,83077
ojai_dfe,timed_endpoints,47387
ojai_dfe,wire_length_um,3.96202e+06
ojai_dfe_ack_hold,bench_landing_early,6
ojai_dfe_ack_hold,bench_landing_late,6
ojai_dfe_ack_hold,bench_latency_cycles,58
ojai_dfe_ack_hold,bench_latency_spread_cycles,0
ojai_dfe_ack_hold,bench_symbols_per_cycle,10
ojai_dfe_ack_hold,cell_area_um2,873548
ojai_dfe_ack_hold,core_area_um2,4.03567e+06
ojai_dfe_ack_hold,die_area_um2,4.1267e+06
ojai_dfe_ack_hold,excepted_endpoints,5226
ojai_dfe_ack_hold,exceptions,16
ojai_dfe_ack_hold,hold_slack_ns,0.132525
ojai_dfe_ack_hold,max_delays_ns,13.3
ojai_dfe_ack_hold,period_ns,13.333
ojai_dfe_ack_hold,power_mw,109.809
ojai_dfe_ack_hold,setup_slack_ns,0.398345
ojai_dfe_ack_hold,synth_cells,82628
ojai_dfe_ack_hold,timed_endpoints,47411
ojai_dfe_ack_hold,wire_length_um,3.96558e+06
ojai_dfe_sqi_alarm,bench_landing_early,6
ojai_dfe_sqi_alarm,bench_landing_late,6
ojai_dfe_sqi_alarm,bench_latency_cycles,58
ojai_dfe_sqi_alarm,bench_latency_spread_cycles,0
ojai_dfe_sqi_alarm,bench_symbols_per_cycle,10
ojai_dfe_sqi_alarm,cell_area_um2,873548
ojai_dfe_sqi_alarm,core_area_um2,4.03567e+06
ojai_dfe_sqi_alarm,die_area_um2,4.1267e+06
ojai_dfe_sqi_alarm,excepted_endpoints,5222
ojai_dfe_sqi_alarm,exceptions,16
ojai_dfe_sqi_alarm,hold_slack_ns,0.132596
ojai_dfe_sqi_alarm,max_delays_ns,13.3
ojai_dfe_sqi_alarm,period_ns,13.333
ojai_dfe_sqi_alarm,power_mw,109.998
ojai_dfe_sqi_alarm,setup_slack_ns,0.398345
ojai_dfe_sqi_alarm,synth_cells,83083
ojai_dfe_sqi_alarm,timed_endpoints,47395
ojai_dfe_sqi_alarm,wire_length_um,3.96438e+06
