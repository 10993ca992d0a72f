# nsb_beam: one beam partition, placed four times in nsb_top

kind = "block"
kit = "ihp-sg13g2"
cells = 54000

[[corner]]
name = "slow_1p08V_125C"

[[corner]]
name = "typ_1p20V_25C"

[[corner]]
name = "fast_1p32V_m40C"

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_slew_ns = 0.8

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# Power recovery of release 1.5: the partition draws at most 42.0 mW at the typical corner on the
# testbench's workload run (release 1.4: 47.74 mW).
[[goal]]
figure = "power_mw"
max = 42.0
