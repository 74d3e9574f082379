include = "signoff/pec_cluster.limits.toml"
design = "designs/pec_cluster_b1.json"

# the B1 stepping: the base revision's signed-off layout with the grant rule changed on spare cells
[files]
synth = "build/b1/pec_cluster/synth/synth.v"
def = "build/b1/pec_cluster/final.def"
gds = "build/b1/pec_cluster/final.gds"

# a metal-only change: cells, places, clock tree, pins and everything through M1 as in A0
[frozen]
start = "build/pec_cluster/final.def"
keep = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V0", "M1"]
# the nets that the ECO routes again whose V0 and M1 shapes differ from those at the same places in
# the start DEF, whichever net held them; make b1-frozen-nets-write writes the list from
# scripts/eco_v1_nets.py and make b1-frozen-nets-check fails on any other list
except = [
  "gen_weight_queue[0].u_queue.gen_reader[0].credit_ok_a0_n",
  "gen_weight_queue[0].u_queue.gen_reader[0].credit_ok_b1",
  "gen_weight_queue[0].u_queue.gen_reader[0].credit_ok",
  "spare_72_low",
  "gen_weight_queue[1].u_queue.gen_reader[0].credit_ok_a0_n",
  "gen_weight_queue[1].u_queue.gen_reader[0].credit_ok_b1",
  "gen_weight_queue[1].u_queue.gen_reader[0].credit_ok",
  "spare_2_low",
  "_06532_",
  "gen_weight_queue[2].u_queue.gen_reader[0].credit_ok_a0_n",
  "gen_weight_queue[2].u_queue.gen_reader[0].credit_ok_b1",
  "gen_weight_queue[2].u_queue.gen_reader[0].credit_ok",
  "spare_9_low",
  "u_act_queue.gen_reader[0].credit_ok_a0_n",
  "u_act_queue.gen_reader[0].credit_ok_b1",
  "u_act_queue.gen_reader[0].credit_ok",
  "spare_8_low",
  "spare_76_low",
  "u_act_queue.gen_reader[1].credit_ok_a0_n",
  "u_act_queue.gen_reader[1].credit_ok_b1",
  "u_act_queue.gen_reader[1].credit_ok",
  "_06541_",
  "u_act_queue.gen_reader[2].credit_ok_a0_n",
  "u_act_queue.gen_reader[2].credit_ok_b1",
  "u_act_queue.gen_reader[2].credit_ok",
  "spare_38_low",
  "_06538_",
]
reason = "the B1 stepping rewires spare cells placed in A0 on V1 and above; the V1 vias of the nets that it routes again land on M1 pads, so those nets are left out of the M1 comparison, and the GDS comparison holds every layer below V1"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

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
plusargs = ["+test=end_marker +seed=20 +revision=b1", "+test=sram_test_mode +seed=40 +revision=b1", "+test=core_reset +seed=7 +revision=b1"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the chains after global placement, while the RTL ties scan_out low"

[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_128x64 = 2.0
