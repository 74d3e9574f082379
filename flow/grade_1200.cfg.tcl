# placement
# A later ECO needs a scan enable within reach of a spare flop, so each leaf of the scan enable's
# tree keeps room for one load under the fanout limit of 32.
set scan_enable_fanout 31

# routing
# The global routes' estimates put the partitions within 5 ps of the top's registers, and the
# extracted layout 2 to 10 ps later at FF and 15 to 28 ps at SS. After routing, each partition's
# own branch of the tree takes its thresholds again by the extracted wires.
set route_block_balance 1
# the setup swaps after routing go by each cell's gain on its path
set route_eco_rule gain
