# nsb_top: the block's top level, with the solver and the four beam partitions

kind = "block"
kit = "ihp-sg13g2"
cells = 40000

[[corner]]
name = "slow_1p08V_125C"

[[corner]]
name = "typ_1p20V_25C"

[[corner]]
name = "fast_1p32V_m40C"

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[timing]
max_slew_ns = 0.8
max_delay_ns = 6.666

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk_link"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk_link"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[goal]]
figure = "bench_clocks_per_bin"
max = 2.0

[[goal]]
figure = "bench_solve_clocks"
max = 1024

[[goal]]
figure = "bench_null_shortfall_db"
max = 3.0

# The outline, SRAMs included, stays under 7 mm2 (the specification's outline and utilization).
[[goal]]
figure = "die_area_um2"
max = 7000000

# Power recovery of release 1.5: the top with its four partitions draws at most 235.0 mW at the typical
# corner on the testbench's workload run (release 1.4: 267.74 mW).
[[goal]]
figure = "power_mw"
max = 235.0
