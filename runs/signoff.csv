name,figure,value
capstan_dru,bench_active_flows,64
capstan_dru,bench_cycles,17072
capstan_dru,bench_full_set_waits,0
capstan_dru,bench_full_sets_at_fill,0
capstan_dru,bench_in_cycles_per_header,2
capstan_dru,bench_ingress_to_dispatch_cycles,6
capstan_dru,bench_most_flows_in_one_row,5
capstan_dru,bench_out_cycles_per_header,2
capstan_dru,bench_workload_from_ns,2611
capstan_dru,bench_workload_to_ns,11839
capstan_dru,cell_area_um2,11317.7
capstan_dru,core_area_um2,22769.8
capstan_dru,die_area_um2,89766.1
capstan_dru,excepted_endpoints,732
capstan_dru,exceptions,12
capstan_dru,hold_slack_ns,0.007931
capstan_dru,max_delays_ns,0.769
capstan_dru,period_ns,0.769
capstan_dru,power_mw,209.474
capstan_dru,setup_slack_ns,0.024811
capstan_dru,synth_cells,48242
capstan_dru,timed_endpoints,79862
capstan_dru,wire_length_um,1.00428e+06
dru_bank,bench_active_flows,64
dru_bank,bench_cycles,17072
dru_bank,bench_full_set_waits,0
dru_bank,bench_full_sets_at_fill,0
dru_bank,bench_in_cycles_per_header,2
dru_bank,bench_ingress_to_dispatch_cycles,6
dru_bank,bench_most_flows_in_one_row,5
dru_bank,bench_out_cycles_per_header,2
dru_bank,bench_workload_from_ns,2611
dru_bank,bench_workload_to_ns,11839
dru_bank,cell_area_um2,2676.58
dru_bank,core_area_um2,16050.6
dru_bank,die_area_um2,16176.8
dru_bank,excepted_endpoints,72
dru_bank,exceptions,6
dru_bank,hold_slack_ns,0.013881
dru_bank,max_delays_ns,0.769
dru_bank,period_ns,0.769
dru_bank,power_mw,35.5414
dru_bank,setup_slack_ns,0.044258
dru_bank,synth_cells,11505
dru_bank,timed_endpoints,21226
dru_bank,wire_length_um,182312
