# Athi-PIE tile, 1.25 GHz grade: the specification's limits
kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Release 1.3's outline: near-square at 60% starting utilization (67.39 x 67.50 um)
[[goal]]
figure = "die_area_um2"
max = 4600
