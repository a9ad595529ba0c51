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
from = ["u_apb_bus.u_sync_ack.d_reg", "u_apb_bus.u_sync_flag.d_reg"]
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
  ["M9", 35.538, 44.480],
  ["M9", 35.538, 46.480],
  ["M9", 35.538, 48.480],
  ["M9", 35.538, 50.480],
  ["M9", 35.538, 52.480],
  ["M9", 35.538, 94.480],
  ["M9", 35.538, 96.480],
  ["M9", 35.538, 98.480],
  ["M9", 35.538, 100.480],
  ["M9", 35.538, 102.480],
  ["M9", 35.538, 144.480],
  ["M9", 35.538, 146.480],
  ["M9", 35.538, 148.480],
  ["M9", 35.538, 150.480],
  ["M9", 35.538, 152.480],
  ["M9", 85.538, 44.480],
  ["M9", 85.538, 46.480],
  ["M9", 85.538, 48.480],
  ["M9", 85.538, 50.480],
  ["M9", 85.538, 52.480],
  ["M9", 85.538, 94.480],
  ["M9", 85.538, 96.480],
  ["M9", 85.538, 98.480],
  ["M9", 85.538, 100.480],
  ["M9", 85.538, 102.480],
  ["M9", 85.538, 144.480],
  ["M9", 85.538, 146.480],
  ["M9", 85.538, 148.480],
  ["M9", 85.538, 150.480],
  ["M9", 85.538, 152.480],
  ["M9", 135.538, 44.480],
  ["M9", 135.538, 46.480],
  ["M9", 135.538, 48.480],
  ["M9", 135.538, 50.480],
  ["M9", 135.538, 52.480],
  ["M9", 135.538, 94.480],
  ["M9", 135.538, 96.480],
  ["M9", 135.538, 98.480],
  ["M9", 135.538, 100.480],
  ["M9", 135.538, 102.480],
  ["M9", 135.538, 144.480],
  ["M9", 135.538, 146.480],
  ["M9", 135.538, 148.480],
  ["M9", 135.538, 150.480],
  ["M9", 135.538, 152.480],
  ["M9", 185.538, 44.480],
  ["M9", 185.538, 46.480],
  ["M9", 185.538, 48.480],
  ["M9", 185.538, 50.480],
  ["M9", 185.538, 52.480],
  ["M9", 185.538, 94.480],
  ["M9", 185.538, 96.480],
  ["M9", 185.538, 98.480],
  ["M9", 185.538, 100.480],
  ["M9", 185.538, 102.480],
  ["M9", 185.538, 144.480],
  ["M9", 185.538, 146.480],
  ["M9", 185.538, 148.480],
  ["M9", 185.538, 150.480],
  ["M9", 185.538, 152.480],
  ["M9", 235.538, 44.480],
  ["M9", 235.538, 46.480],
  ["M9", 235.538, 48.480],
  ["M9", 235.538, 50.480],
  ["M9", 235.538, 52.480],
  ["M9", 235.538, 94.480],
  ["M9", 235.538, 96.480],
  ["M9", 235.538, 98.480],
  ["M9", 235.538, 100.480],
  ["M9", 235.538, 102.480],
  ["M9", 235.538, 144.480],
  ["M9", 235.538, 146.480],
  ["M9", 235.538, 148.480],
  ["M9", 235.538, 150.480],
  ["M9", 235.538, 152.480],
  ["M9", 285.538, 44.480],
  ["M9", 285.538, 46.480],
  ["M9", 285.538, 48.480],
  ["M9", 285.538, 50.480],
  ["M9", 285.538, 52.480],
  ["M9", 285.538, 94.480],
  ["M9", 285.538, 96.480],
  ["M9", 285.538, 98.480],
  ["M9", 285.538, 100.480],
  ["M9", 285.538, 102.480],
  ["M9", 285.538, 144.480],
  ["M9", 285.538, 146.480],
  ["M9", 285.538, 148.480],
  ["M9", 285.538, 150.480],
  ["M9", 285.538, 152.480],
  ["M9", 335.538, 44.480],
  ["M9", 335.538, 46.480],
  ["M9", 335.538, 48.480],
  ["M9", 335.538, 50.480],
  ["M9", 335.538, 52.480],
  ["M9", 385.538, 44.480],
  ["M9", 385.538, 46.480],
  ["M9", 385.538, 48.480],
  ["M9", 385.538, 50.480],
  ["M9", 385.538, 52.480],
  ["M9", 435.538, 44.480],
  ["M9", 435.538, 46.480],
  ["M9", 435.538, 48.480],
  ["M9", 435.538, 50.480],
  ["M9", 435.538, 52.480],
  ["M9", 485.538, 44.480],
  ["M9", 485.538, 46.480],
  ["M9", 485.538, 48.480],
  ["M9", 485.538, 50.480],
  ["M9", 485.538, 52.480],
]
sources.VSS = [
  ["M9", 23.038, 31.980],
  ["M9", 23.038, 33.980],
  ["M9", 23.038, 35.980],
  ["M9", 23.038, 37.980],
  ["M9", 23.038, 39.980],
  ["M9", 23.038, 81.980],
  ["M9", 23.038, 83.980],
  ["M9", 23.038, 85.980],
  ["M9", 23.038, 87.980],
  ["M9", 23.038, 89.980],
  ["M9", 23.038, 131.980],
  ["M9", 23.038, 133.980],
  ["M9", 23.038, 135.980],
  ["M9", 23.038, 137.980],
  ["M9", 23.038, 139.980],
  ["M9", 73.038, 31.980],
  ["M9", 73.038, 33.980],
  ["M9", 73.038, 35.980],
  ["M9", 73.038, 37.980],
  ["M9", 73.038, 39.980],
  ["M9", 73.038, 81.980],
  ["M9", 73.038, 83.980],
  ["M9", 73.038, 85.980],
  ["M9", 73.038, 87.980],
  ["M9", 73.038, 89.980],
  ["M9", 73.038, 131.980],
  ["M9", 73.038, 133.980],
  ["M9", 73.038, 135.980],
  ["M9", 73.038, 137.980],
  ["M9", 73.038, 139.980],
  ["M9", 123.038, 31.980],
  ["M9", 123.038, 33.980],
  ["M9", 123.038, 35.980],
  ["M9", 123.038, 37.980],
  ["M9", 123.038, 39.980],
  ["M9", 123.038, 81.980],
  ["M9", 123.038, 83.980],
  ["M9", 123.038, 85.980],
  ["M9", 123.038, 87.980],
  ["M9", 123.038, 89.980],
  ["M9", 123.038, 131.980],
  ["M9", 123.038, 133.980],
  ["M9", 123.038, 135.980],
  ["M9", 123.038, 137.980],
  ["M9", 123.038, 139.980],
  ["M9", 173.038, 31.980],
  ["M9", 173.038, 33.980],
  ["M9", 173.038, 35.980],
  ["M9", 173.038, 37.980],
  ["M9", 173.038, 39.980],
  ["M9", 173.038, 81.980],
  ["M9", 173.038, 83.980],
  ["M9", 173.038, 85.980],
  ["M9", 173.038, 87.980],
  ["M9", 173.038, 89.980],
  ["M9", 173.038, 131.980],
  ["M9", 173.038, 133.980],
  ["M9", 173.038, 135.980],
  ["M9", 173.038, 137.980],
  ["M9", 173.038, 139.980],
  ["M9", 223.038, 31.980],
  ["M9", 223.038, 33.980],
  ["M9", 223.038, 35.980],
  ["M9", 223.038, 37.980],
  ["M9", 223.038, 39.980],
  ["M9", 223.038, 81.980],
  ["M9", 223.038, 83.980],
  ["M9", 223.038, 85.980],
  ["M9", 223.038, 87.980],
  ["M9", 223.038, 89.980],
  ["M9", 223.038, 131.980],
  ["M9", 223.038, 133.980],
  ["M9", 223.038, 135.980],
  ["M9", 223.038, 137.980],
  ["M9", 223.038, 139.980],
  ["M9", 273.038, 31.980],
  ["M9", 273.038, 33.980],
  ["M9", 273.038, 35.980],
  ["M9", 273.038, 37.980],
  ["M9", 273.038, 39.980],
  ["M9", 273.038, 81.980],
  ["M9", 273.038, 83.980],
  ["M9", 273.038, 85.980],
  ["M9", 273.038, 87.980],
  ["M9", 273.038, 89.980],
  ["M9", 273.038, 131.980],
  ["M9", 273.038, 133.980],
  ["M9", 273.038, 135.980],
  ["M9", 273.038, 137.980],
  ["M9", 273.038, 139.980],
  ["M9", 323.038, 31.980],
  ["M9", 323.038, 33.980],
  ["M9", 323.038, 35.980],
  ["M9", 323.038, 37.980],
  ["M9", 323.038, 39.980],
  ["M9", 373.038, 31.980],
  ["M9", 373.038, 33.980],
  ["M9", 373.038, 35.980],
  ["M9", 373.038, 37.980],
  ["M9", 373.038, 39.980],
  ["M9", 423.038, 31.980],
  ["M9", 423.038, 33.980],
  ["M9", 423.038, 35.980],
  ["M9", 423.038, 37.980],
  ["M9", 423.038, 39.980],
  ["M9", 473.038, 31.980],
  ["M9", 473.038, 33.980],
  ["M9", 473.038, 35.980],
  ["M9", 473.038, 37.980],
  ["M9", 473.038, 39.980],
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
