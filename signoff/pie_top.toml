include = "signoff/pie_top.limits.toml"
design = "designs/pie_top.json"

[files]
synth = "build/flow/pie_top/synth/pie_top.v"
def = "build/flow/pie_top/final.def"
gds = "build/flow/pie_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pie_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pie_top_shift.sdc"]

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
