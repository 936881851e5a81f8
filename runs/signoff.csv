name,figure,value
capstan_dru,bench_active_flows,64
capstan_dru,bench_cycles,16889
capstan_dru,bench_full_set_waits,0
capstan_dru,bench_full_sets_at_fill,0
capstan_dru,bench_in_cycles_per_header,2
capstan_dru,bench_ingress_to_dispatch_cycles,6
capstan_dru,bench_most_flows_in_one_row,5
capstan_dru,bench_out_cycles_per_header,2
capstan_dru,bench_workload_from_ns,2738
capstan_dru,bench_workload_to_ns,12734
capstan_dru,cell_area_um2,11102
capstan_dru,core_area_um2,22769.8
capstan_dru,die_area_um2,89766.1
capstan_dru,excepted_endpoints,732
capstan_dru,exceptions,12
capstan_dru,hold_slack_ns,0.005814
capstan_dru,max_delays_ns,0.833
capstan_dru,period_ns,0.833
capstan_dru,power_mw,197.645
capstan_dru,setup_slack_ns,0.054874
capstan_dru,synth_cells,47942
capstan_dru,timed_endpoints,79862
capstan_dru,wire_length_um,999430
dru_bank,bench_active_flows,64
dru_bank,bench_cycles,16889
dru_bank,bench_full_set_waits,0
dru_bank,bench_full_sets_at_fill,0
dru_bank,bench_in_cycles_per_header,2
dru_bank,bench_ingress_to_dispatch_cycles,6
dru_bank,bench_most_flows_in_one_row,5
dru_bank,bench_out_cycles_per_header,2
dru_bank,bench_workload_from_ns,2738
dru_bank,bench_workload_to_ns,12734
dru_bank,cell_area_um2,2641.84
dru_bank,core_area_um2,16050.6
dru_bank,die_area_um2,16176.8
dru_bank,excepted_endpoints,72
dru_bank,exceptions,6
dru_bank,hold_slack_ns,0.007368
dru_bank,max_delays_ns,0.833
dru_bank,period_ns,0.833
dru_bank,power_mw,33.8916
dru_bank,setup_slack_ns,0.057925
dru_bank,synth_cells,11379
dru_bank,timed_endpoints,21226
dru_bank,wire_length_um,182458
