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

[[allow]]
what = "unread_input"
names = ["fill_flit[64]", "fill_flit[65]", "fill_flit[66]", "fill_flit[67]", "fill_flit[68]", "fill_flit[69]", "fill_flit[70]"]
reason = "dst_x, dst_y and dst_port of a fill flit have been used by the router to reach this cluster; the cluster reads only data, kind and last"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the chains after global placement, while the RTL ties scan_out low"

