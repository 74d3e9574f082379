# floorplan
# The grade keeps the base revision's outlines, the partitions' and so the tile's. The cluster's
# width is held by its own settings, and the router's height here.
if {$level eq "pec_router"} {
  set outline_core_height 157.68
}

# placement
# A later ECO needs a scan enable within reach of a spare flop, so each leaf of the scan enable's
# tree keeps room for one load under the fanout limit of 32.
set scan_enable_fanout 31


# repair
# The router's input ports lose up to 11 ps of hold at FF under the crosstalk bound, on the port
# buffers' coupled nets (mesh_n_in_valid into edge_valid[0]: +9.7 ps nominal, -1.4 at the bound
# with a hold margin of 8), so its hold repair aims further past zero.
if {$level eq "pec_router"} {
  set hold_margin 14
}
