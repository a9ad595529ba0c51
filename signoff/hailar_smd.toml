include = "signoff/hailar_smd.limits.toml"
design = "designs/hailar_smd.json"
patience = 4

# The early run in CI reads the tile's views of its placed database.
[vars]
tile_views = "build/tile"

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
lef = "$tile_views/smd_tile.lef"
gds = "build/tile/final.gds"
lib = { slow = "$tile_views/smd_tile_SS.lib", typical = "$tile_views/smd_tile_TT.lib", fast = "$tile_views/smd_tile_FF.lib" }

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets from outside pins, each through a two-flop synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bus.req_q_reg", "u_apb_bus.echo_q_reg"]
reason = "APB request and the echo of the core's reset flag, from pclk into core_clk, each through a two-flop smd_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bus.u_sync_ack.d_reg[0]", "u_apb_bus.u_sync_flag.d_reg[0]"]
reason = "acknowledge and reset flag of the core side (ack_q and flag_q, named after the synchronizer inputs that they drive), from core_clk into pclk, each through a two-flop smd_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bus.req_addr_q_reg", "u_apb_bus.req_write_q_reg", "u_apb_bus.req_wdata_q_reg"]
reason = "address, direction and write data are held while the request is up, and the core samples them when the synchronized request starts an access"

[[crossing]]
scheme = "qualified"
from = ["u_apb_core.resp_rdata_q_reg", "u_apb_core.resp_err_q_reg"]
reason = "read data and error are held while the acknowledge is up, and the bus side takes them when the synchronized acknowledge finishes the access"

[[allow]]
what = "latch"
names = ["scan_lockup0"]
reason = "lockup latch where chain 0 passes from its pclk flops to its core_clk flops, open while pclk is low"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at placement and the chains are stitched in the layout"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# In function mode scan_in keeps the budget of the edge whose clock its
# chain starts on, the APB edge's (4 ns) for chain 0 and the west edge's
# for the others. The entry gives the tighter of the two, which both meet.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.320]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Bump landings on the M9 straps, as the power grid stage places them. The
# block below is the file build/top/bumps.toml that flow/top/pdn.tcl writes,
# copied here unchanged.
[power]
sources.VDD = [
  ["M9", 34.026, 44.480],
  ["M9", 34.026, 46.480],
  ["M9", 34.026, 48.480],
  ["M9", 34.026, 50.480],
  ["M9", 34.026, 52.480],
  ["M9", 34.026, 94.480],
  ["M9", 34.026, 96.480],
  ["M9", 34.026, 98.480],
  ["M9", 34.026, 100.480],
  ["M9", 34.026, 102.480],
  ["M9", 34.026, 144.480],
  ["M9", 34.026, 146.480],
  ["M9", 34.026, 148.480],
  ["M9", 34.026, 150.480],
  ["M9", 34.026, 152.480],
  ["M9", 84.026, 44.480],
  ["M9", 84.026, 46.480],
  ["M9", 84.026, 48.480],
  ["M9", 84.026, 50.480],
  ["M9", 84.026, 52.480],
  ["M9", 84.026, 94.480],
  ["M9", 84.026, 96.480],
  ["M9", 84.026, 98.480],
  ["M9", 84.026, 100.480],
  ["M9", 84.026, 102.480],
  ["M9", 84.026, 144.480],
  ["M9", 84.026, 146.480],
  ["M9", 84.026, 148.480],
  ["M9", 84.026, 150.480],
  ["M9", 84.026, 152.480],
  ["M9", 134.026, 44.480],
  ["M9", 134.026, 46.480],
  ["M9", 134.026, 48.480],
  ["M9", 134.026, 50.480],
  ["M9", 134.026, 52.480],
  ["M9", 134.026, 94.480],
  ["M9", 134.026, 96.480],
  ["M9", 134.026, 98.480],
  ["M9", 134.026, 100.480],
  ["M9", 134.026, 102.480],
  ["M9", 134.026, 144.480],
  ["M9", 134.026, 146.480],
  ["M9", 134.026, 148.480],
  ["M9", 134.026, 150.480],
  ["M9", 134.026, 152.480],
  ["M9", 184.026, 44.480],
  ["M9", 184.026, 46.480],
  ["M9", 184.026, 48.480],
  ["M9", 184.026, 50.480],
  ["M9", 184.026, 52.480],
  ["M9", 184.026, 94.480],
  ["M9", 184.026, 96.480],
  ["M9", 184.026, 98.480],
  ["M9", 184.026, 100.480],
  ["M9", 184.026, 102.480],
  ["M9", 184.026, 144.480],
  ["M9", 184.026, 146.480],
  ["M9", 184.026, 148.480],
  ["M9", 184.026, 150.480],
  ["M9", 184.026, 152.480],
  ["M9", 234.026, 44.480],
  ["M9", 234.026, 46.480],
  ["M9", 234.026, 48.480],
  ["M9", 234.026, 50.480],
  ["M9", 234.026, 52.480],
  ["M9", 234.026, 94.480],
  ["M9", 234.026, 96.480],
  ["M9", 234.026, 98.480],
  ["M9", 234.026, 100.480],
  ["M9", 234.026, 102.480],
  ["M9", 234.026, 144.480],
  ["M9", 234.026, 146.480],
  ["M9", 234.026, 148.480],
  ["M9", 234.026, 150.480],
  ["M9", 234.026, 152.480],
  ["M9", 284.026, 44.480],
  ["M9", 284.026, 46.480],
  ["M9", 284.026, 48.480],
  ["M9", 284.026, 50.480],
  ["M9", 284.026, 52.480],
  ["M9", 284.026, 94.480],
  ["M9", 284.026, 96.480],
  ["M9", 284.026, 98.480],
  ["M9", 284.026, 100.480],
  ["M9", 284.026, 102.480],
  ["M9", 284.026, 144.480],
  ["M9", 284.026, 146.480],
  ["M9", 284.026, 148.480],
  ["M9", 284.026, 150.480],
  ["M9", 284.026, 152.480],
  ["M9", 334.026, 44.480],
  ["M9", 334.026, 46.480],
  ["M9", 334.026, 48.480],
  ["M9", 334.026, 50.480],
  ["M9", 334.026, 52.480],
  ["M9", 384.026, 44.480],
  ["M9", 384.026, 46.480],
  ["M9", 384.026, 48.480],
  ["M9", 384.026, 50.480],
  ["M9", 384.026, 52.480],
  ["M9", 434.026, 44.480],
  ["M9", 434.026, 46.480],
  ["M9", 434.026, 48.480],
  ["M9", 434.026, 50.480],
  ["M9", 434.026, 52.480],
  ["M9", 484.026, 44.480],
  ["M9", 484.026, 46.480],
  ["M9", 484.026, 48.480],
  ["M9", 484.026, 50.480],
  ["M9", 484.026, 52.480],
]
sources.VSS = [
  ["M9", 21.526, 31.980],
  ["M9", 21.526, 33.980],
  ["M9", 21.526, 35.980],
  ["M9", 21.526, 37.980],
  ["M9", 21.526, 39.980],
  ["M9", 21.526, 81.980],
  ["M9", 21.526, 83.980],
  ["M9", 21.526, 85.980],
  ["M9", 21.526, 87.980],
  ["M9", 21.526, 89.980],
  ["M9", 21.526, 131.980],
  ["M9", 21.526, 133.980],
  ["M9", 21.526, 135.980],
  ["M9", 21.526, 137.980],
  ["M9", 21.526, 139.980],
  ["M9", 71.526, 31.980],
  ["M9", 71.526, 33.980],
  ["M9", 71.526, 35.980],
  ["M9", 71.526, 37.980],
  ["M9", 71.526, 39.980],
  ["M9", 71.526, 81.980],
  ["M9", 71.526, 83.980],
  ["M9", 71.526, 85.980],
  ["M9", 71.526, 87.980],
  ["M9", 71.526, 89.980],
  ["M9", 71.526, 131.980],
  ["M9", 71.526, 133.980],
  ["M9", 71.526, 135.980],
  ["M9", 71.526, 137.980],
  ["M9", 71.526, 139.980],
  ["M9", 121.526, 31.980],
  ["M9", 121.526, 33.980],
  ["M9", 121.526, 35.980],
  ["M9", 121.526, 37.980],
  ["M9", 121.526, 39.980],
  ["M9", 121.526, 81.980],
  ["M9", 121.526, 83.980],
  ["M9", 121.526, 85.980],
  ["M9", 121.526, 87.980],
  ["M9", 121.526, 89.980],
  ["M9", 121.526, 131.980],
  ["M9", 121.526, 133.980],
  ["M9", 121.526, 135.980],
  ["M9", 121.526, 137.980],
  ["M9", 121.526, 139.980],
  ["M9", 171.526, 31.980],
  ["M9", 171.526, 33.980],
  ["M9", 171.526, 35.980],
  ["M9", 171.526, 37.980],
  ["M9", 171.526, 39.980],
  ["M9", 171.526, 81.980],
  ["M9", 171.526, 83.980],
  ["M9", 171.526, 85.980],
  ["M9", 171.526, 87.980],
  ["M9", 171.526, 89.980],
  ["M9", 171.526, 131.980],
  ["M9", 171.526, 133.980],
  ["M9", 171.526, 135.980],
  ["M9", 171.526, 137.980],
  ["M9", 171.526, 139.980],
  ["M9", 221.526, 31.980],
  ["M9", 221.526, 33.980],
  ["M9", 221.526, 35.980],
  ["M9", 221.526, 37.980],
  ["M9", 221.526, 39.980],
  ["M9", 221.526, 81.980],
  ["M9", 221.526, 83.980],
  ["M9", 221.526, 85.980],
  ["M9", 221.526, 87.980],
  ["M9", 221.526, 89.980],
  ["M9", 221.526, 131.980],
  ["M9", 221.526, 133.980],
  ["M9", 221.526, 135.980],
  ["M9", 221.526, 137.980],
  ["M9", 221.526, 139.980],
  ["M9", 271.526, 31.980],
  ["M9", 271.526, 33.980],
  ["M9", 271.526, 35.980],
  ["M9", 271.526, 37.980],
  ["M9", 271.526, 39.980],
  ["M9", 271.526, 81.980],
  ["M9", 271.526, 83.980],
  ["M9", 271.526, 85.980],
  ["M9", 271.526, 87.980],
  ["M9", 271.526, 89.980],
  ["M9", 271.526, 131.980],
  ["M9", 271.526, 133.980],
  ["M9", 271.526, 135.980],
  ["M9", 271.526, 137.980],
  ["M9", 271.526, 139.980],
  ["M9", 321.526, 31.980],
  ["M9", 321.526, 33.980],
  ["M9", 321.526, 35.980],
  ["M9", 321.526, 37.980],
  ["M9", 321.526, 39.980],
  ["M9", 371.526, 31.980],
  ["M9", 371.526, 33.980],
  ["M9", 371.526, 35.980],
  ["M9", 371.526, 37.980],
  ["M9", 371.526, 39.980],
  ["M9", 421.526, 31.980],
  ["M9", 421.526, 33.980],
  ["M9", 421.526, 35.980],
  ["M9", 421.526, 37.980],
  ["M9", 421.526, 39.980],
  ["M9", 471.526, 31.980],
  ["M9", 471.526, 33.980],
  ["M9", 471.526, 35.980],
  ["M9", 471.526, 37.980],
  ["M9", 471.526, 39.980],
]

[[rebuilt]]
committed = "views/hailar_smd/*.lib"
built = "build/handoff/hailar_smd/*.lib"

[[rebuilt]]
committed = "views/hailar_smd/*.lef"
built = "build/handoff/hailar_smd/*.lef"

[[rebuilt]]
committed = "views/hailar_smd/*.sdc"
built = "build/handoff/hailar_smd/*.sdc"
