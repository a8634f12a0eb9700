include = "signoff/pie_tile.limits.toml"
design = "designs/pie_tile.json"

[files]
synth = "build/flow/pie_tile/synth/pie_tile.v"
def = "build/flow/pie_tile/final.def"
gds = "build/flow/pie_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pie_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pie_tile_shift.sdc"]

# The tile's port budgets: the top keeps 60% of the period on the inputs and 55% on the results.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5333]
output_ns = [0.0, 0.4889]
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
input_ns = [0.0, 0.5333]
output_ns = [0.0, 0.4889]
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

# Release 1.3 targets: release 1.2's slack bars, and release 1.2's 7.0603 mW at TT plus 3% for the spare cells
# and the wider hold margin of the routed repairs
[[goal]]
figure = "setup_slack_ns"
min = 0.030

[[goal]]
figure = "hold_slack_ns"
min = 0.005

[[goal]]
figure = "power_mw"
max = 7.272
