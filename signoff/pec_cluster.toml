include = "signoff/pec_cluster.limits.toml"
design = "designs/pec_cluster.json"

[files]
synth = "build/pec_cluster/synth/synth.v"
def = "build/pec_cluster/final.def"
gds = "build/pec_cluster/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pec_cluster.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pec_cluster.sdc"]

# partition budgets, derived from the tile's budgets and the top's wires
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.615]
output_ns = [0.0, 0.665]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram_256x64"
lib = "build/views/fakeram_256x64.lib"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
lib = "build/views/fakeram7_128x64.lib"
model = ["tb/models/fakeram7_128x64.sv"]

[[allow]]
what = "unread_input"
names = ["fill_flit[64]", "fill_flit[65]", "fill_flit[66]", "fill_flit[67]", "fill_flit[68]", "fill_flit[69]", "fill_flit[70]"]
reason = "dst_x, dst_y and dst_port of a fill flit have been used by the router to reach this cluster; the cluster reads only data, kind and last"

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

[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_128x64 = 2.0
