name,figure,value
dru_bank,bench_active_flows,24
dru_bank,bench_cycles,37885
dru_bank,bench_full_set_wait_cycles,10990
dru_bank,bench_in_cycles_per_header,5.3577
dru_bank,bench_ingress_to_dispatch_cycles,6
dru_bank,bench_most_flows_in_one_set,5
dru_bank,bench_out_cycles_per_header,5.3649
dru_bank,bench_workload_from_ns,2778
dru_bank,bench_workload_to_ns,29555
dru_bank,cell_area_um2,2770.01
dru_bank,core_area_um2,16050.6
dru_bank,die_area_um2,16176.8
dru_bank,excepted_endpoints,72
dru_bank,exceptions,6
dru_bank,hold_slack_ns,0.011409
dru_bank,max_delays_ns,0.833
dru_bank,period_ns,0.833
dru_bank,power_mw,31.5997
dru_bank,setup_slack_ns,0.039551
dru_bank,synth_cells,11379
dru_bank,timed_endpoints,21226
dru_bank,wire_length_um,183264
