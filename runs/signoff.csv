name,figure,value
dmc_sched,bench_cas_both_ranks,491
dmc_sched,bench_cas_pair_avoided,496
dmc_sched,bench_cas_per_kcycle,500
dmc_sched,bench_idle_act_latency,4
dmc_sched,cell_area_um2,14840.3
dmc_sched,core_area_um2,26825.2
dmc_sched,die_area_um2,28289.7
dmc_sched,excepted_endpoints,18048
dmc_sched,exceptions,19
dmc_sched,hold_slack_ns,0.012271
dmc_sched,max_delays_ns,12.111
dmc_sched,period_ns,1.111
dmc_sched,power_mw,33.2412
dmc_sched,setup_slack_ns,0.073676
dmc_sched,synth_cells,94347
dmc_sched,timed_endpoints,57863
dmc_sched,wire_length_um,903821
dmc_sched-eco,bench_cas_both_ranks,491
dmc_sched-eco,bench_cas_pair_avoided,496
dmc_sched-eco,bench_cas_per_kcycle,500
dmc_sched-eco,bench_idle_act_latency,4
dmc_sched-eco,cell_area_um2,14913.1
dmc_sched-eco,core_area_um2,26825.2
dmc_sched-eco,die_area_um2,28289.7
dmc_sched-eco,excepted_endpoints,18088
dmc_sched-eco,exceptions,19
dmc_sched-eco,hold_slack_ns,0.010862
dmc_sched-eco,max_delays_ns,12.111
dmc_sched-eco,period_ns,1.111
dmc_sched-eco,power_mw,34.042
dmc_sched-eco,setup_slack_ns,0.020022
dmc_sched-eco,synth_cells,93865
dmc_sched-eco,timed_endpoints,57927
dmc_sched-eco,wire_length_um,1.00021e+06
dmc_sched-eco-1-3,bench_cas_both_ranks,491
dmc_sched-eco-1-3,bench_cas_pair_avoided,499
dmc_sched-eco-1-3,bench_cas_per_kcycle,500
dmc_sched-eco-1-3,bench_idle_act_latency,5
dmc_sched-eco-1-3,cell_area_um2,14891.9
dmc_sched-eco-1-3,core_area_um2,26825.2
dmc_sched-eco-1-3,die_area_um2,28289.7
dmc_sched-eco-1-3,excepted_endpoints,18246
dmc_sched-eco-1-3,exceptions,19
dmc_sched-eco-1-3,hold_slack_ns,0.010314
dmc_sched-eco-1-3,max_delays_ns,12.111
dmc_sched-eco-1-3,period_ns,1.111
dmc_sched-eco-1-3,power_mw,33.1763
dmc_sched-eco-1-3,setup_slack_ns,0.086626
dmc_sched-eco-1-3,synth_cells,95879
dmc_sched-eco-1-3,timed_endpoints,58272
dmc_sched-eco-1-3,wire_length_um,924046
