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
# chain starts on: chain 0 starts with the pclk flops (the APB edge's), the
# others with core_clk flops (the west edge's). A '?' stands for each
# bracket of the port's name.
[[timing.port]]
name = ["scan_in?0?"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in?1?", "scan_in?2?", "scan_in?3?"]
modes = ["func"]
input_ns = [0.0, 0.320]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Bump landings on the M9 straps, as the power grid stage places them.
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
  ["M9", 21.526, 44.480],
  ["M9", 21.526, 46.480],
  ["M9", 21.526, 48.480],
  ["M9", 21.526, 50.480],
  ["M9", 21.526, 52.480],
  ["M9", 21.526, 94.480],
  ["M9", 21.526, 96.480],
  ["M9", 21.526, 98.480],
  ["M9", 21.526, 100.480],
  ["M9", 21.526, 102.480],
  ["M9", 21.526, 144.480],
  ["M9", 21.526, 146.480],
  ["M9", 21.526, 148.480],
  ["M9", 21.526, 150.480],
  ["M9", 21.526, 152.480],
  ["M9", 71.526, 44.480],
  ["M9", 71.526, 46.480],
  ["M9", 71.526, 48.480],
  ["M9", 71.526, 50.480],
  ["M9", 71.526, 52.480],
  ["M9", 71.526, 94.480],
  ["M9", 71.526, 96.480],
  ["M9", 71.526, 98.480],
  ["M9", 71.526, 100.480],
  ["M9", 71.526, 102.480],
  ["M9", 71.526, 144.480],
  ["M9", 71.526, 146.480],
  ["M9", 71.526, 148.480],
  ["M9", 71.526, 150.480],
  ["M9", 71.526, 152.480],
  ["M9", 121.526, 44.480],
  ["M9", 121.526, 46.480],
  ["M9", 121.526, 48.480],
  ["M9", 121.526, 50.480],
  ["M9", 121.526, 52.480],
  ["M9", 121.526, 94.480],
  ["M9", 121.526, 96.480],
  ["M9", 121.526, 98.480],
  ["M9", 121.526, 100.480],
  ["M9", 121.526, 102.480],
  ["M9", 121.526, 144.480],
  ["M9", 121.526, 146.480],
  ["M9", 121.526, 148.480],
  ["M9", 121.526, 150.480],
  ["M9", 121.526, 152.480],
  ["M9", 171.526, 44.480],
  ["M9", 171.526, 46.480],
  ["M9", 171.526, 48.480],
  ["M9", 171.526, 50.480],
  ["M9", 171.526, 52.480],
  ["M9", 171.526, 94.480],
  ["M9", 171.526, 96.480],
  ["M9", 171.526, 98.480],
  ["M9", 171.526, 100.480],
  ["M9", 171.526, 102.480],
  ["M9", 171.526, 144.480],
  ["M9", 171.526, 146.480],
  ["M9", 171.526, 148.480],
  ["M9", 171.526, 150.480],
  ["M9", 171.526, 152.480],
  ["M9", 221.526, 44.480],
  ["M9", 221.526, 46.480],
  ["M9", 221.526, 48.480],
  ["M9", 221.526, 50.480],
  ["M9", 221.526, 52.480],
  ["M9", 221.526, 94.480],
  ["M9", 221.526, 96.480],
  ["M9", 221.526, 98.480],
  ["M9", 221.526, 100.480],
  ["M9", 221.526, 102.480],
  ["M9", 221.526, 144.480],
  ["M9", 221.526, 146.480],
  ["M9", 221.526, 148.480],
  ["M9", 221.526, 150.480],
  ["M9", 221.526, 152.480],
  ["M9", 271.526, 44.480],
  ["M9", 271.526, 46.480],
  ["M9", 271.526, 48.480],
  ["M9", 271.526, 50.480],
  ["M9", 271.526, 52.480],
  ["M9", 271.526, 94.480],
  ["M9", 271.526, 96.480],
  ["M9", 271.526, 98.480],
  ["M9", 271.526, 100.480],
  ["M9", 271.526, 102.480],
  ["M9", 271.526, 144.480],
  ["M9", 271.526, 146.480],
  ["M9", 271.526, 148.480],
  ["M9", 271.526, 150.480],
  ["M9", 271.526, 152.480],
  ["M9", 321.526, 44.480],
  ["M9", 321.526, 46.480],
  ["M9", 321.526, 48.480],
  ["M9", 321.526, 50.480],
  ["M9", 321.526, 52.480],
  ["M9", 371.526, 44.480],
  ["M9", 371.526, 46.480],
  ["M9", 371.526, 48.480],
  ["M9", 371.526, 50.480],
  ["M9", 371.526, 52.480],
  ["M9", 421.526, 44.480],
  ["M9", 421.526, 46.480],
  ["M9", 421.526, 48.480],
  ["M9", 421.526, 50.480],
  ["M9", 421.526, 52.480],
  ["M9", 471.526, 44.480],
  ["M9", 471.526, 46.480],
  ["M9", 471.526, 48.480],
  ["M9", 471.526, 50.480],
  ["M9", 471.526, 52.480],
]
