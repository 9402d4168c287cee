# dmc_sched: the specification's limits (requirements: Targets; Clocks and modes; Interfaces and outline)
kind = "block"
kit = "asap7"

# planned size about 50,000 cells; the ceiling is twice that, since synthesis settings alone move the count by half
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
corner = "SS"
macro_mw.fakeregfile_32x46 = 1.0

# clocks: setup uncertainty 3% of each period, hold 8 ps
[[timing.clock]]
name = "mclk"
period_ns = 1.111
uncertainty_ns = [0.008, 0.0334]
modes = ["func"]

[[timing.clock]]
name = "aclk"
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]
modes = ["func"]

[[timing.clock]]
name = "pclk"
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]
modes = ["func"]

[[timing.clock]]
name = "scan_clk"
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]
modes = ["shift"]

# port budgets, from the mean clock arrival
[[timing.port]]
name = "ch*_dfi_*"
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]
modes = ["func"]

[[timing.port]]
name = "ch*_req_*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
modes = ["func"]

[[timing.port]]
name = "ch*_cpl_*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
modes = ["func"]

[[timing.port]]
name = "ch*_dp_*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
modes = ["func"]

[[timing.port]]
name = "apb_*"
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
modes = ["func"]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# sustained rate: CAS commands per 1,000 mclk cycles on the slower channel, workload run
[[goal]]
figure = "bench_cas_per_kcycle"
min = 500

# activate latency for a request to an idle bank of a synced rank, worst over all runs
[[goal]]
figure = "bench_max_idle_act_latency"
max = 6

# outline fixed at the second RTL freeze: 137.322 x 206.010 um, the 1.5:1 rectangle at 56% utilization (requirements: Interfaces and outline; Targets)
[[goal]]
figure = "die_area_um2"
max = 28290
