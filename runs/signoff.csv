name,figure,value
atc_bank,bench_busy_bank_port_responses_per_16_cycles,3
atc_bank,bench_busy_bank_responses_per_17_cycles,16
atc_bank,bench_fills_per_cycle,1
atc_bank,bench_hit_latency_cycles,8
atc_bank,bench_lookups_per_cycle,4
atc_bank,bench_own_answer_latency_cycles,9
atc_bank,bench_stream_lookups_per_cycle,1
atc_bank,cell_area_um2,3279.67
atc_bank,core_area_um2,10539.6
atc_bank,die_area_um2,10988.4
atc_bank,excepted_endpoints,0
atc_bank,exceptions,4
atc_bank,hold_slack_ns,0.013434
atc_bank,period_ns,0.941
atc_bank,power_mw,25.7654
atc_bank,setup_slack_ns,0.054334
atc_bank,synth_cells,14905
atc_bank,timed_endpoints,20628
atc_bank,wire_length_um,156074
