include = "signoff/pie_top.limits.toml"
design = "designs/pie_top_eco1.json"

# ECO 1 on the routed top with spare cells: the patched RTL, its synthesis as the ECO's reference netlist, and the
# layout of the ECO stage
[files]
synth = "build/flow/pie_top_eco1/synth/pie_top.v"
def = "build/flow/pie_top_eco1/final.def"
gds = "build/flow/pie_top_eco1/final.gds"

# The ECO keeps the release's ports, pins, outline and every placed cell, and the power grid on M8 and M9.
[frozen]
start = "build/flow/pie_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "V8", "M9"]
except = [
  "u_coef_port.iterations_q*", "u_coef_port.warm_q*", "u_coef_port.u_config_gate.u_gate", "u_sequencer.g_set*",
  "_18339_", "_18340_", "_18341_", "_18342_", "_18343_", "_18344_", "_18382_", "_18383_",
  "_18384_", "_18385_", "_18386_", "_18387_", "_18422_", "_18423_", "_18424_", "_18425_",
  "_18426_", "_18427_", "_18463_", "_18464_", "_18465_", "_18466_", "_18467_", "_18468_",
  "_18503_", "_18504_", "_18505_", "_18506_", "_18507_", "_18508_", "_18542_", "_18543_",
  "_18544_", "_18545_", "_18546_", "_18547_", "_18581_", "_18582_", "_18583_", "_18584_",
  "_18585_", "_18586_", "_18620_", "_18621_", "_18622_", "_18623_", "_18624_", "_18625_",
]
reason = """The clock tree gains the fifteen flops that hold the configuration of a result and of a drained tone, \
and their three clock gates. The 48 release gates that held bits 17:12 of the status FIFO's eight words at zero \
(a NOR2 each) are replaced by the write multiplexers of the new fields."""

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

# ECO 1's own bounds, derived from the size of the change in its run record: 18 sequential cells and at most two
# cells for each of the 59 new bits of logic; at most the 500 signal pins of those cells; no release cell moved;
# the 48 gates that held the new status bits at zero. The new bench run checks the commit word of every tone
# that it sends.
[[goal]]
figure = "cells_added"
max = 136

[[goal]]
figure = "cells_removed"
max = 48

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 500

[[goal]]
figure = "bench_config_commits"
min = 38

# Release 1.3 targets: release 1.2's slack bars, and release 1.2's 112.224 mW with the tiles plus 3% for the
# spare cells and the wider hold margin of the routed repairs
[[goal]]
figure = "setup_slack_ns"
min = 0.030

[[goal]]
figure = "hold_slack_ns"
min = 0.005

[[goal]]
figure = "power_mw"
max = 115.59

# Bugs of the new fields, planted in the patched copy of the RTL, which the bench must catch
[[fault]]
patch = "eco/faults/xh-stuck-low.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/warm-xh-swapped.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/iterations-bit0-high.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/config-from-tone.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/config-every-cycle.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/config-at-post.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/result-gate-any-set.patch"
fails = "bench"
