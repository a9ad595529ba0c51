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
