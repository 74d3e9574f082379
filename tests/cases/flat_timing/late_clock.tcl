# 400 ps more setup uncertainty than the tile's constraints, which no routed tile can meet
set_clock_uncertainty -setup 428 [get_clocks core_clk]
