include = "signoff/pec_tile.limits.toml"
design = "designs/pec_tile.json"
# cfg_clk is divided by two from core_clk's source outside the tile, so its edges keep a fixed phase
related_clocks = [["core_clk", "cfg_clk"]]

# the partitions' views from their own layouts; an early run without them blanks these by -D
[vars]
cluster_lef = "build/pec_cluster/pec_cluster.lef"
cluster_slow = "build/pec_cluster/pec_cluster.lib"
cluster_typical = "build/pec_cluster/pec_cluster_typical.lib"
cluster_fast = "build/pec_cluster/pec_cluster_fast.lib"
router_lef = "build/pec_router/pec_router.lef"
router_slow = "build/pec_router/pec_router.lib"
router_typical = "build/pec_router/pec_router_typical.lib"
router_fast = "build/pec_router/pec_router_fast.lib"

[files]
synth = "build/pec_tile/synth/synth.v"
def = "build/pec_tile/final.def"
gds = "build/pec_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pec_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pec_tile.sdc"]

[[macro]]
name = "pec_cluster"
lef = "$cluster_lef"
gds = "build/pec_cluster/final.gds"
lib = { slow = "$cluster_slow", typical = "$cluster_typical", fast = "$cluster_fast" }

[[macro]]
name = "pec_router"
lef = "$router_lef"
gds = "build/pec_router/final.gds"
lib = { slow = "$router_slow", typical = "$router_typical", fast = "$router_fast" }

[[macro]]
name = "fakeram_256x64"
lib = "build/views/fakeram_256x64.lib"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
lib = "build/views/fakeram7_128x64.lib"
model = ["tb/models/fakeram7_128x64.sv"]

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_bresp[1]", "axi_rresp[0]", "axi_rresp[1]"]
reason = "every AXI4-Lite response is OKAY; unlisted addresses read 0 and ignore writes (Bridport-PEC interface, Registers)"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "all registers are 32 bits wide at word addresses, so the byte offset within a word is not decoded; axi_wstrb selects the bytes"

# START and a reset of the core_clk domain alone, which the locked bench does not reach
[[extra_bench]]
top = "pec_tile_start_tb"
files = ["tb/pec_tile_start_tb.sv"]
plusargs = ["+seed=1"]

# the locked bench with its idle mesh output data judged, and runs that it does not hold: a weight list closed
# by an end word with no entry, SRAM writes with test_mode high, and a core_clk reset with flits sent
[[extra_bench]]
top = "pec_tile_extra_tb"
files = ["tb/pec_tile_tb.sv", "tb/pec_tile_extra_tb.sv"]
plusargs = ["+test=end_marker +seed=20", "+test=sram_test_mode +seed=40", "+test=core_reset +seed=7"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the chains after global placement, while the RTL ties scan_out low"

# the bump array over the tile, each bump fed at three points on the M9 strap under its pad
# written by scripts/bump_sources.py --width 267.408 --height 284.58 --columns 5 --rows 6 --first-column 13.37 --second-rail-column 35.11
[power]
sources.VDD = [
  ["M9", 13.370, 5.857], ["M9", 13.370, 11.857], ["M9", 13.370, 17.858],
  ["M9", 13.370, 53.288], ["M9", 13.370, 59.288], ["M9", 13.370, 65.287],
  ["M9", 13.370, 100.718], ["M9", 13.370, 106.718], ["M9", 13.370, 112.718],
  ["M9", 13.370, 148.147], ["M9", 13.370, 154.147], ["M9", 13.370, 160.147],
  ["M9", 13.370, 195.577], ["M9", 13.370, 201.577], ["M9", 13.370, 207.577],
  ["M9", 13.370, 243.007], ["M9", 13.370, 249.007], ["M9", 13.370, 255.007],
  ["M9", 66.852, 5.857], ["M9", 66.852, 11.857], ["M9", 66.852, 17.858],
  ["M9", 66.852, 53.288], ["M9", 66.852, 59.288], ["M9", 66.852, 65.287],
  ["M9", 66.852, 100.718], ["M9", 66.852, 106.718], ["M9", 66.852, 112.718],
  ["M9", 66.852, 148.147], ["M9", 66.852, 154.147], ["M9", 66.852, 160.147],
  ["M9", 66.852, 195.577], ["M9", 66.852, 201.577], ["M9", 66.852, 207.577],
  ["M9", 66.852, 243.007], ["M9", 66.852, 249.007], ["M9", 66.852, 255.007],
  ["M9", 120.333, 5.857], ["M9", 120.333, 11.857], ["M9", 120.333, 17.858],
  ["M9", 120.333, 53.288], ["M9", 120.333, 59.288], ["M9", 120.333, 65.287],
  ["M9", 120.333, 100.718], ["M9", 120.333, 106.718], ["M9", 120.333, 112.718],
  ["M9", 120.333, 148.147], ["M9", 120.333, 154.147], ["M9", 120.333, 160.147],
  ["M9", 120.333, 195.577], ["M9", 120.333, 201.577], ["M9", 120.333, 207.577],
  ["M9", 120.333, 243.007], ["M9", 120.333, 249.007], ["M9", 120.333, 255.007],
  ["M9", 173.815, 5.857], ["M9", 173.815, 11.857], ["M9", 173.815, 17.858],
  ["M9", 173.815, 53.288], ["M9", 173.815, 59.288], ["M9", 173.815, 65.287],
  ["M9", 173.815, 100.718], ["M9", 173.815, 106.718], ["M9", 173.815, 112.718],
  ["M9", 173.815, 148.147], ["M9", 173.815, 154.147], ["M9", 173.815, 160.147],
  ["M9", 173.815, 195.577], ["M9", 173.815, 201.577], ["M9", 173.815, 207.577],
  ["M9", 173.815, 243.007], ["M9", 173.815, 249.007], ["M9", 173.815, 255.007],
  ["M9", 227.296, 5.857], ["M9", 227.296, 11.857], ["M9", 227.296, 17.858],
  ["M9", 227.296, 53.288], ["M9", 227.296, 59.288], ["M9", 227.296, 65.287],
  ["M9", 227.296, 100.718], ["M9", 227.296, 106.718], ["M9", 227.296, 112.718],
  ["M9", 227.296, 148.147], ["M9", 227.296, 154.147], ["M9", 227.296, 160.147],
  ["M9", 227.296, 195.577], ["M9", 227.296, 201.577], ["M9", 227.296, 207.577],
  ["M9", 227.296, 243.007], ["M9", 227.296, 249.007], ["M9", 227.296, 255.007],
]
sources.VSS = [
  ["M9", 35.110, 29.572], ["M9", 35.110, 35.572], ["M9", 35.110, 41.572],
  ["M9", 35.110, 77.002], ["M9", 35.110, 83.002], ["M9", 35.110, 89.002],
  ["M9", 35.110, 124.433], ["M9", 35.110, 130.433], ["M9", 35.110, 136.433],
  ["M9", 35.110, 171.862], ["M9", 35.110, 177.862], ["M9", 35.110, 183.862],
  ["M9", 35.110, 219.292], ["M9", 35.110, 225.292], ["M9", 35.110, 231.292],
  ["M9", 35.110, 266.723], ["M9", 35.110, 272.723], ["M9", 35.110, 278.723],
  ["M9", 88.592, 29.572], ["M9", 88.592, 35.572], ["M9", 88.592, 41.572],
  ["M9", 88.592, 77.002], ["M9", 88.592, 83.002], ["M9", 88.592, 89.002],
  ["M9", 88.592, 124.433], ["M9", 88.592, 130.433], ["M9", 88.592, 136.433],
  ["M9", 88.592, 171.862], ["M9", 88.592, 177.862], ["M9", 88.592, 183.862],
  ["M9", 88.592, 219.292], ["M9", 88.592, 225.292], ["M9", 88.592, 231.292],
  ["M9", 88.592, 266.723], ["M9", 88.592, 272.723], ["M9", 88.592, 278.723],
  ["M9", 142.073, 29.572], ["M9", 142.073, 35.572], ["M9", 142.073, 41.572],
  ["M9", 142.073, 77.002], ["M9", 142.073, 83.002], ["M9", 142.073, 89.002],
  ["M9", 142.073, 124.433], ["M9", 142.073, 130.433], ["M9", 142.073, 136.433],
  ["M9", 142.073, 171.862], ["M9", 142.073, 177.862], ["M9", 142.073, 183.862],
  ["M9", 142.073, 219.292], ["M9", 142.073, 225.292], ["M9", 142.073, 231.292],
  ["M9", 142.073, 266.723], ["M9", 142.073, 272.723], ["M9", 142.073, 278.723],
  ["M9", 195.555, 29.572], ["M9", 195.555, 35.572], ["M9", 195.555, 41.572],
  ["M9", 195.555, 77.002], ["M9", 195.555, 83.002], ["M9", 195.555, 89.002],
  ["M9", 195.555, 124.433], ["M9", 195.555, 130.433], ["M9", 195.555, 136.433],
  ["M9", 195.555, 171.862], ["M9", 195.555, 177.862], ["M9", 195.555, 183.862],
  ["M9", 195.555, 219.292], ["M9", 195.555, 225.292], ["M9", 195.555, 231.292],
  ["M9", 195.555, 266.723], ["M9", 195.555, 272.723], ["M9", 195.555, 278.723],
  ["M9", 249.036, 29.572], ["M9", 249.036, 35.572], ["M9", 249.036, 41.572],
  ["M9", 249.036, 77.002], ["M9", 249.036, 83.002], ["M9", 249.036, 89.002],
  ["M9", 249.036, 124.433], ["M9", 249.036, 130.433], ["M9", 249.036, 136.433],
  ["M9", 249.036, 171.862], ["M9", 249.036, 177.862], ["M9", 249.036, 183.862],
  ["M9", 249.036, 219.292], ["M9", 249.036, 225.292], ["M9", 249.036, 231.292],
  ["M9", 249.036, 266.723], ["M9", 249.036, 272.723], ["M9", 249.036, 278.723],
]
