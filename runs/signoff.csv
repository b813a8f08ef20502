name,figure,value
dict_bank,bench_build_end_ns,6426.88
dict_bank,bench_build_ids_per_cycle,1.8153
dict_bank,bench_build_start_ns,267.995
dict_bank,bench_build_tail_ids_per_cycle,1.8998
dict_bank,bench_cycles,13713
dict_bank,bench_rewrite_ids_per_cycle,1.87
dict_bank,bench_rewrite_latency_cycles,15
dict_bank,cell_area_um2,3002.9
dict_bank,core_area_um2,19370.7
dict_bank,die_area_um2,19995.1
dict_bank,excepted_endpoints,0
dict_bank,exceptions,2
dict_bank,hold_slack_ns,0.001015
dict_bank,period_ns,0.909
dict_bank,power_mw,42.4808
dict_bank,setup_slack_ns,-0.031945
dict_bank,synth_cells,13954
dict_bank,timed_endpoints,20718
dict_bank,wire_length_um,192164
