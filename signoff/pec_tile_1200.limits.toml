# the 1,200 MHz grade: the base limits and outline with core_clk at 0.833 ns and cfg_clk, divided by two, at 1.666 ns
# the abutting tiles and the fabric run at the same grade, so each edge keeps its share of the period
# (mesh 35.0%, fabric 49.8%, AXI4-Lite 50.4% of cfg_clk), rounded up to the next picosecond
kind = "block"
kit = "asap7"
cells = 24000

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.666
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "mesh_*"
modes = ["func"]
input_ns = [0.0, 0.292]
output_ns = [0.0, 0.292]

[[timing.port]]
name = "fab_*"
modes = ["func"]
input_ns = [0.0, 0.416]
output_ns = [0.0, 0.416]
load_ff = 20

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.840]
output_ns = [0.0, 0.840]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.416]
output_ns = [0.0, 0.416]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_macs_per_cycle"
min = 24.0

[[goal]]
figure = "macs_per_cycle_over_peak"
value = "bench_macs_per_cycle - 8.0 * bench_pes_per_cluster"
min = 0.0

# outline fixed at RTL freeze: 267.408 x 284.58 um
[[goal]]
figure = "die_area_um2"
min = 76098.0
max = 76100.0
