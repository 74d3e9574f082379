# floorplan
# The grade keeps the base revision's outlines, the partitions' and so the tile's. The cluster's
# logic, synthesized for 833 ps, would have widened its core by one step of 0.432 um.
if {$level eq "pec_cluster"} {
  set outline_core_width 85.104
} elseif {$level eq "pec_router"} {
  set outline_core_height 157.68
}

# placement
# A later ECO needs a scan enable within reach of a spare flop, so each leaf of the scan enable's
# tree keeps room for one load under the fanout limit of 32.
set scan_enable_fanout 31

# routing
# The global routes' estimates put the partitions within 5 ps of the top's registers, and the
# extracted layout 2 to 10 ps later at FF and 15 to 28 ps at SS. After routing, each partition's
# own branch of the tree takes its thresholds again by the extracted wires.
set route_block_balance 1

# nets that the crosstalk bound on the data nets found short of slack get twice the spacing
if {[file exists flow/$level.grade_1200.spaced_nets]} {
  set spaced_nets_file flow/$level.grade_1200.spaced_nets
}

# the setup swaps after routing go by each cell's gain on its path
set route_eco_rule gain

# clock tree
# cfg_clk's registers drive the sequencer's, on core_clk, and hold binds at FF: the delay at
# cfg_clk's root is set there. Balanced at SS, cfg_clk came 22 ps before core_clk at FF, and 445 of
# the top's 1,161 hold buffers padded those paths.
set clock_balance_corner fast
