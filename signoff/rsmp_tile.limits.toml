kind = "block"
kit = "ihp-sg13g2"
cells = 34000

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 8.6956
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal4"
top_supply_layer = "Metal4"

[[goal]]
figure = "die_area_um2"
max = 734100
