include = "signoff/pec_cluster_1200.limits.toml"
design = "designs/pec_cluster_1200.json"

[files]
synth = "build/g1200/pec_cluster/synth/synth.v"
def = "build/g1200/pec_cluster/final.def"
gds = "build/g1200/pec_cluster/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/grade_1200/grade.sdc", "constraints/pec_cluster.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_1200/grade.sdc", "constraints/pec_cluster.sdc"]

# partition budgets of the grade by pin group, as constraints/grade_1200/grade.sdc sets them
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.385]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "pass_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.585]

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.385]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "drain_*"
modes = ["func"]
input_ns = [0.0, 0.435]
output_ns = [0.0, 0.525]

[[timing.port]]
name = "mac_count*"
modes = ["func"]
output_ns = [0.0, 0.525]

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.560]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.560]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.560]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.560]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.605]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram_256x64"
lib = "build/g1200/views/fakeram_256x64.lib"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
lib = "build/g1200/views/fakeram7_128x64.lib"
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
plusargs = ["+test=end_marker +seed=20 +revision=b1", "+test=sram_test_mode +seed=40 +revision=b1", "+test=core_reset +seed=7 +revision=b1"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the chains after global placement, while the RTL ties scan_out low"

