# Athi-PIE top, 1.25 GHz grade: the specification's limits
kind = "block"
kit = "asap7"
cells = 34000

[limits]
ir_drop_pct = 2.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Coefficient port: 65% of the core period outside the block
[[timing.port]]
name = "coef_*"
modes = ["func"]
input_ns = [0.0, 0.52]
output_ns = [0.0, 0.52]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "est_*"
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "sts_*"
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# 3 mW per bank at 1.125 GHz, scaled to 1.25 GHz and rounded up
[power]
macro_mw = { fakeram_256x64 = 3.34 }

[[goal]]
figure = "bench_tone_cycles"
max = 1200

# Release 1.3's outline: four tiles and three channels high, about 3:2 (204.66 x 306.99 um)
[[goal]]
figure = "die_area_um2"
max = 63500
