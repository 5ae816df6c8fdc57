# Mealhada-SPMV, flat block: the specification's limits
kind = "block"
kit = "asap7"

# Planned size ceiling: twice the 48,000-cell estimate
cells = 96000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_256x32 = 1.5 }

# Clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["clk", "pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Functional port budgets
[[timing.port]]
name = ["s_mat_*"]
modes = ["func"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.610]

[[timing.port]]
name = ["s_x_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["m_res_*"]
modes = ["func"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.440]

[[timing.port]]
name = ["s_apb_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan shift budgets
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Peak throughput: one nonzero per lane per cycle, eight lanes
[[goal]]
figure = "bench_peak_nnz_per_cycle"
min = 8.0

# Sustained workload within 2% of the model's cycle count
[[goal]]
figure = "workload_cycle_ratio"
value = "bench_cycles / bench_model_cycles"
min = 0.98
max = 1.02

# Outline fixed at RTL freeze: 46% starting utilization at 1.4:1 gives a core of
# 187.488 x 132.840 um and a die of 191.808 x 137.160 um (26,308.4 um2)
[[goal]]
figure = "die_area_um2"
min = 26300.0
max = 26320.0
