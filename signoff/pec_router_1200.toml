include = "signoff/pec_router_1200.limits.toml"
design = "designs/pec_router_1200.json"

[files]
synth = "build/g1200/pec_router/synth/synth.v"
def = "build/g1200/pec_router/final.def"
gds = "build/g1200/pec_router/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/grade_1200/grade.sdc", "constraints/pec_router.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_1200/grade.sdc", "constraints/pec_router.sdc"]

# partition budgets of the grade by pin group, as constraints/grade_1200/grade.sdc sets them
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "mesh_*"
modes = ["func"]
input_ns = [0.0, 0.545]
output_ns = [0.0, 0.620]

[[timing.port]]
name = "fab_in_data*"
modes = ["func"]
input_ns = [0.0, 0.555]

[[timing.port]]
name = "fab_in_valid"
modes = ["func"]
input_ns = [0.0, 0.555]

[[timing.port]]
name = "fab_out_data*"
modes = ["func"]
output_ns = [0.0, 0.580]

[[timing.port]]
name = "fab_out_valid"
modes = ["func"]
output_ns = [0.0, 0.580]

[[timing.port]]
name = "fab_in_ready"
modes = ["func"]
output_ns = [0.0, 0.580]

[[timing.port]]
name = "fab_out_ready"
modes = ["func"]
input_ns = [0.0, 0.525]

[[timing.port]]
name = "clu_*"
modes = ["func"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "os_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.510]

[[timing.port]]
name = "gbf_*"
modes = ["func"]
input_ns = [0.0, 0.460]
output_ns = [0.0, 0.555]

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.535]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.535]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.535]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.535]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.615]

[[timing.port]]
name = "tile_x*"
modes = ["func"]
input_ns = [0.0, 0.535]

[[timing.port]]
name = "tile_y*"
modes = ["func"]
input_ns = [0.0, 0.535]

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

