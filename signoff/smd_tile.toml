include = "signoff/smd_tile.limits.toml"
design = "designs/smd_tile.json"

[files]
synth = "build/tile/synth.v"
odb = "build/tile/final.odb"
gds = "build/tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/smd_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/smd_tile_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at placement and the chains are stitched in the layout"

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.06, 0.63]
output_ns = [0.0, 0.63]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.63]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.06, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[rebuilt]]
committed = "views/smd_tile/*.lib"
built = "build/handoff/smd_tile/*.lib"

[[rebuilt]]
committed = "views/smd_tile/*.lef"
built = "build/handoff/smd_tile/*.lef"

[[rebuilt]]
committed = "views/smd_tile/*.sdc"
built = "build/handoff/smd_tile/*.sdc"
