name,figure,value
atc_bank,bench_busy_bank_port_responses_per_16_cycles,3
atc_bank,bench_busy_bank_responses_per_17_cycles,16
atc_bank,bench_fills_per_cycle,1
atc_bank,bench_giga_return_refill_lookups,0
atc_bank,bench_half_mix_bank_port_responses_per_16_cycles,3
atc_bank,bench_half_mix_bank_responses_per_17_cycles,15
atc_bank,bench_half_mix_bank_responses_per_cycle,0.999
atc_bank,bench_hit_latency_cycles,8
atc_bank,bench_long_mix_bank_port_responses_per_16_cycles,1
atc_bank,bench_long_mix_bank_responses_per_17_cycles,11
atc_bank,bench_long_mix_bank_responses_per_cycle,1
atc_bank,bench_lookups_per_cycle,4
atc_bank,bench_one_port_mix_bank_responses_per_17_cycles,14
atc_bank,bench_one_port_mix_bank_responses_per_cycle,0.998
atc_bank,bench_own_answer_latency_cycles,10
atc_bank,bench_stream_lookups_per_cycle,1
atc_bank,cell_area_um2,3223.92
atc_bank,core_area_um2,10539.6
atc_bank,die_area_um2,10988.4
atc_bank,excepted_endpoints,0
atc_bank,exceptions,3
atc_bank,hold_slack_ns,0.003062
atc_bank,period_ns,0.941
atc_bank,power_mw,25.8071
atc_bank,setup_slack_ns,0.005536
atc_bank,synth_cells,14905
atc_bank,timed_endpoints,25533
atc_bank,wire_length_um,159305
lyndhurst_atc,bench_busy_bank_port_responses_per_16_cycles,3
lyndhurst_atc,bench_busy_bank_responses_per_17_cycles,16
lyndhurst_atc,bench_fills_per_cycle,1
lyndhurst_atc,bench_giga_return_refill_lookups,0
lyndhurst_atc,bench_half_mix_bank_port_responses_per_16_cycles,3
lyndhurst_atc,bench_half_mix_bank_responses_per_17_cycles,15
lyndhurst_atc,bench_half_mix_bank_responses_per_cycle,0.999
lyndhurst_atc,bench_hit_latency_cycles,8
lyndhurst_atc,bench_long_mix_bank_port_responses_per_16_cycles,1
lyndhurst_atc,bench_long_mix_bank_responses_per_17_cycles,11
lyndhurst_atc,bench_long_mix_bank_responses_per_cycle,1
lyndhurst_atc,bench_lookups_per_cycle,4
lyndhurst_atc,bench_one_port_mix_bank_responses_per_17_cycles,14
lyndhurst_atc,bench_one_port_mix_bank_responses_per_cycle,0.998
lyndhurst_atc,bench_own_answer_latency_cycles,10
lyndhurst_atc,bench_stream_lookups_per_cycle,1
lyndhurst_atc,cell_area_um2,10700.6
lyndhurst_atc,core_area_um2,120246
lyndhurst_atc,die_area_um2,121834
lyndhurst_atc,excepted_endpoints,108
lyndhurst_atc,exceptions,11
lyndhurst_atc,hold_slack_ns,0.009744
lyndhurst_atc,max_delays_ns,0.941
lyndhurst_atc,period_ns,0.941
lyndhurst_atc,power_mw,223.99
lyndhurst_atc,setup_slack_ns,0.014502
lyndhurst_atc,synth_cells,48527
lyndhurst_atc,timed_endpoints,89074
lyndhurst_atc,wire_length_um,1.31813e+06
