include = "signoff/hailar_smd.limits.toml"
design = "designs/hailar_smd.json"
patience = 4

[files]
synth = "build/top/synth.v"
odb = "build/top/final.odb"
gds = "build/top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hailar_smd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hailar_smd_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.v"]

[[macro]]
name = "smd_tile"
lef = "build/tile/smd_tile.lef"
gds = "build/tile/final.gds"
lib = { slow = "build/tile/smd_tile_SS.lib", typical = "build/tile/smd_tile_TT.lib", fast = "build/tile/smd_tile_FF.lib" }

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets from outside pins, each through a two-flop synchronizer of its own domain"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at placement and the chains are stitched in the layout"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
