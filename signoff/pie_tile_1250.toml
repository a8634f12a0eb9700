include = "signoff/pie_tile_1250.limits.toml"
design = "designs/pie_tile_1250.json"

# The tile at 1.25 GHz: the release's RTL synthesized and laid out at 800 ps, tested by release 1.3's bench

[files]
synth = "build/flow/pie_tile_1250/synth/pie_tile.v"
def = "build/flow/pie_tile_1250/final.def"
gds = "build/flow/pie_tile_1250/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pie_tile_1250_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pie_tile_shift.sdc"]

# The tile's port budgets: the top keeps 60% of the period on the inputs and 55% on the results.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.44]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# While the chains shift, the top keeps 60% of the shift period on the inputs and 55% on the outputs.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 5.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# The result pins carry the load that the constraints give them, the worst routed result net of the last
# release's tops.
[[timing.port]]
name = "res_data*"
modes = ["func"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.44]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 26.4

[[timing.port]]
name = "res_data*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 5.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 26.4

[[allow]]
what = "unread_input"
names = ["ctl_pass"]
reason = "ctl_pass selects the column pass at P = 1 only, and the built size is P = 2"

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"

# The grade's targets: no setup miss and the release's hold margin. The project's own margin of +30 ps is stated
# against the result in the run records.
[[goal]]
figure = "setup_slack_ns"
min = 0.0

[[goal]]
figure = "hold_slack_ns"
min = 0.005
