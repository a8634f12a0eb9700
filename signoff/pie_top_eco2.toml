include = "signoff/pie_top.limits.toml"
design = "designs/pie_top_eco2.json"

# ECO 2 on the top of ECO 1, in the metal layers only: the configuration-good status word carries the
# configuration that it accepts. The patched RTL, its synthesis as the ECO's reference netlist, and the layout of
# the ECO stage.
[files]
synth = "build/flow/pie_top_eco2/synth/pie_top.v"
def = "build/flow/pie_top_eco2/final.def"
gds = "build/flow/pie_top_eco2/final.gds"

# A metal-only change: every cell of the ECO 1 top stays in place, fill included, and with it the ports, pins,
# outline and clock tree. The change routes its nets on M2 to M5, so every layer from V5 up stays as well: the
# power grid (M8, V8, M9) and the signal layers above the change's. M1 changes where a V1 via enters a pin.
[frozen]
start = "build/flow/pie_top_eco1/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]

[[mode]]
name = "func"
sdc = ["constraints/pie_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pie_top_shift.sdc"]

# Scan ports keep a quarter of the period outside in the functional mode, and the shift mode keeps 40% of its
# period on them. The fabric clock's chain is the last.
[[timing.port]]
name = "scan_in[36]"
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out[36]"
modes = ["func"]
output_ns = [0.0, 0.5]
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2222]
output_ns = [0.0, 0.2222]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# The coefficient port and the streams keep their functional budgets while the chains shift.
[[timing.port]]
name = "coef_*"
modes = ["shift"]
input_ns = [0.0, 0.578]
output_ns = [0.0, 0.578]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "est_*"
modes = ["shift"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "sts_*"
modes = ["shift"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Clocks, resets and the scan enable have the data's driver.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[macro]]
name = "pie_tile"
lef = "build/flow/pie_tile/pie_tile.lef"
gds = "build/flow/pie_tile/final.gds"
lib = { slow = "build/flow/pie_tile/pie_tile_slow.lib", typical = "build/flow/pie_tile/pie_tile_typical.lib", fast = "build/flow/pie_tile/pie_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "fab_rst_n"]
reason = "asynchronous resets at the pins, each synchronized into both clock domains"

[[crossing]]
scheme = "synchroniser"
from = ["u_packet.u_est_fifo.read_gray_q", "u_packet.u_est_fifo.read_request_q", "u_packet.u_est_fifo.u_read_request_sync.second_stage", "u_packet.u_est_fifo.u_write_request_sync.second_stage", "u_packet.u_est_fifo.write_gray_q", "u_packet.u_est_fifo.write_request_q", "u_packet.u_status_fifo.read_gray_q", "u_packet.u_status_fifo.read_request_q", "u_packet.u_status_fifo.u_read_request_sync.second_stage", "u_packet.u_status_fifo.u_write_request_sync.second_stage", "u_packet.u_status_fifo.write_gray_q", "u_packet.u_status_fifo.write_request_q"]
reason = "Gray-coded FIFO pointers and the FIFOs' reset hold requests and echoes, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_packet.u_est_fifo.memory", "u_packet.u_status_fifo.memory"]
reason = "FIFO words, read only at addresses that the synchronized write pointer has passed"

# ECO 2's own bounds. No cell is added, removed, moved or resized. The change connects three spares of one
# group: their three output nets are new, their five inputs join at most five nets, the group's tie net loses them,
# and the one select net that they replace gives up its six pins, so at most 10 nets are routed again. The run
# record derives this from the stage's report.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 10

# Release 1.3 targets, as at the ECO 1 top
[[goal]]
figure = "setup_slack_ns"
min = 0.030

[[goal]]
figure = "hold_slack_ns"
min = 0.005

[[goal]]
figure = "power_mw"
max = 115.59

# ECO 1's bench run still checks the commit word of every tone that it sends.
[[goal]]
figure = "bench_config_commits"
min = 38

# The new bench run matches every configuration word that it causes, 60 accepted and 12 rejected.
[[goal]]
figure = "bench_config_words"
min = 72

# Bugs of the new fields, planted in the patched copy of the RTL, which the bench must catch
[[fault]]
patch = "eco/faults/eco2-warm-xh-swapped.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/eco2-iterations-bit0-high.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/eco2-fields-on-bad-word.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/eco2-fields-from-last-tone.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/eco2-fields-at-bit-12.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/eco2-fields-from-config-in-force.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/eco2-fields-below-eight.patch"
fails = "bench"
