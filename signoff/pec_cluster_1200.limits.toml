# the 1,200 MHz grade: the base limits with core_clk at 0.833 ns
kind = "block"
kit = "asap7"
cells = 40000

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
# the macros' stated power at 1.06 GHz (3.0 and 2.0 mW), scaled with the clock and rounded up
macro_mw.fakeram_256x64 = 3.4
macro_mw.fakeram7_128x64 = 2.3
