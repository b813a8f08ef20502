name,figure,value
dict_bank,bench_build_end_ns,6426.88
dict_bank,bench_build_ids_per_cycle,1.8153
dict_bank,bench_build_start_ns,267.995
dict_bank,bench_build_tail_ids_per_cycle,1.8998
dict_bank,bench_cycles,13713
dict_bank,bench_rewrite_ids_per_cycle,1.87
dict_bank,bench_rewrite_latency_cycles,32
dict_bank,cell_area_um2,3125.08
dict_bank,core_area_um2,19370.7
dict_bank,die_area_um2,19995.1
dict_bank,excepted_endpoints,0
dict_bank,exceptions,2
dict_bank,hold_slack_ns,0.00473
dict_bank,period_ns,0.909
dict_bank,power_mw,43.6337
dict_bank,setup_slack_ns,0.017822
dict_bank,synth_cells,14687
dict_bank,timed_endpoints,20762
dict_bank,wire_length_um,194287
id_dict,bench_build_end_ns,6426.88
id_dict,bench_build_ids_per_cycle,1.8153
id_dict,bench_build_start_ns,267.995
id_dict,bench_build_tail_ids_per_cycle,1.8998
id_dict,bench_cycles,13713
id_dict,bench_rewrite_ids_per_cycle,1.87
id_dict,bench_rewrite_latency_cycles,32
id_dict,cell_area_um2,4258.1
id_dict,core_area_um2,109045
id_dict,die_area_um2,110570
id_dict,excepted_endpoints,0
id_dict,exceptions,2
id_dict,hold_slack_ns,0.00397
id_dict,period_ns,0.909
id_dict,power_mw,249.33
id_dict,setup_slack_ns,0.005829
id_dict,synth_cells,24748
id_dict,timed_endpoints,21368
id_dict,wire_length_um,308896
