name,figure,value
atc_bank,bench_busy_bank_port_responses_per_16_cycles,3
atc_bank,bench_busy_bank_responses_per_17_cycles,16
atc_bank,bench_fills_per_cycle,1
atc_bank,bench_hit_latency_cycles,8
atc_bank,bench_lookups_per_cycle,4
atc_bank,bench_own_answer_latency_cycles,9
atc_bank,bench_stream_lookups_per_cycle,1
atc_bank,cell_area_um2,3254.69
atc_bank,core_area_um2,10539.6
atc_bank,die_area_um2,10988.4
atc_bank,excepted_endpoints,0
atc_bank,exceptions,4
atc_bank,hold_slack_ns,0.006132
atc_bank,period_ns,0.941
atc_bank,power_mw,25.8017
atc_bank,setup_slack_ns,0.030289
atc_bank,synth_cells,14905
atc_bank,timed_endpoints,20628
atc_bank,wire_length_um,157326
lyndhurst_atc,bench_busy_bank_port_responses_per_16_cycles,3
lyndhurst_atc,bench_busy_bank_responses_per_17_cycles,16
lyndhurst_atc,bench_fills_per_cycle,1
lyndhurst_atc,bench_hit_latency_cycles,8
lyndhurst_atc,bench_lookups_per_cycle,4
lyndhurst_atc,bench_own_answer_latency_cycles,9
lyndhurst_atc,bench_stream_lookups_per_cycle,1
lyndhurst_atc,cell_area_um2,8503.52
lyndhurst_atc,core_area_um2,120246
lyndhurst_atc,die_area_um2,121834
lyndhurst_atc,excepted_endpoints,108
lyndhurst_atc,exceptions,10
lyndhurst_atc,hold_slack_ns,0.007863
lyndhurst_atc,max_delays_ns,0.941
lyndhurst_atc,period_ns,0.941
lyndhurst_atc,power_mw,220.75
lyndhurst_atc,setup_slack_ns,0.0151
lyndhurst_atc,synth_cells,34461
lyndhurst_atc,timed_endpoints,77199
lyndhurst_atc,wire_length_um,941021
