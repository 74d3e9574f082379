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

# partition budgets of the grade, from its flat paths (constraints/grade_1200/grade.sdc)
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.505]
output_ns = [0.0, 0.555]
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
lib = "build/g1200/views/fakeram_256x64.lib"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
lib = "build/g1200/views/fakeram7_128x64.lib"
model = ["tb/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the chains after global placement, while the RTL ties scan_out low"

