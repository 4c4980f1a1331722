kind = "block"
kit = "ihp-sg13g2"
cells = 43000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.299
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# Outline of the 2:1 partition at 56% utilization with eight MAC columns
[[goal]]
figure = "die_area_um2"
max = 1040000
