include = "signoff/pie_top_1250.limits.toml"
design = "designs/pie_top_1250.json"

# The top at 1.25 GHz: release 1.3's RTL with both ECOs, synthesized afresh and laid out at 800 ps on the grade's
# tile
[files]
synth = "build/flow/pie_top_1250/synth/pie_top.v"
def = "build/flow/pie_top_1250/final.def"
gds = "build/flow/pie_top_1250/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pie_top_1250_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pie_top_1250_shift.sdc"]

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
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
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
input_ns = [0.0, 0.52]
output_ns = [0.0, 0.52]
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
lef = "build/flow/pie_tile_1250/pie_tile.lef"
gds = "build/flow/pie_tile_1250/final.gds"
lib = { slow = "build/flow/pie_tile_1250/pie_tile_slow.lib", typical = "build/flow/pie_tile_1250/pie_tile_typical.lib", fast = "build/flow/pie_tile_1250/pie_tile_fast.lib" }
report = "build/signoff/pie_tile_1250/report.json"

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

# The grade's targets: no setup miss and the release's hold margin. The project's own margin of +30 ps is stated
# against the result in the run records.
[[goal]]
figure = "setup_slack_ns"
min = 0.0

[[goal]]
figure = "hold_slack_ns"
min = 0.005

# The bench checks the configuration bits of every commit word that it causes, and matches every configuration
# word, 60 accepted and 12 rejected.
[[goal]]
figure = "bench_config_commits"
min = 38

[[goal]]
figure = "bench_config_words"
min = 72

# Planted bugs of the configuration fields in the commit word (the first seven) and in the configuration-good word
# (the rest), each of which the bench must catch
[[fault]]
patch = "tests/faults/xh-stuck-low.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/warm-xh-swapped.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/iterations-bit0-high.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/config-from-tone.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/config-every-cycle.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/config-at-post.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/result-gate-any-set.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/fields-warm-xh-swapped.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/fields-iterations-bit0-high.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/fields-on-bad-word.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/fields-from-last-tone.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/fields-at-bit-12.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/fields-from-config-in-force.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/fields-below-eight.patch"
fails = "bench"
