name,figure,value
dmc_sched,bench_cas_per_kcycle,483
dmc_sched,bench_idle_act_latency,4
dmc_sched,cell_area_um2,11158.4
dmc_sched,core_area_um2,20659.3
dmc_sched,die_area_um2,21947
dmc_sched,excepted_endpoints,15672
dmc_sched,exceptions,19
dmc_sched,hold_slack_ns,0.009142
dmc_sched,max_delays_ns,12.111
dmc_sched,period_ns,1.111
dmc_sched,power_mw,28.1314
dmc_sched,setup_slack_ns,0.081774
dmc_sched,synth_cells,70714
dmc_sched,timed_endpoints,47479
dmc_sched,wire_length_um,620475
