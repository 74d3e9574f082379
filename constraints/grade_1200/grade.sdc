# The 1,200 MHz speed grade. Read ahead of a level's own constraints, whose functional periods and
# port budgets it sets; shift and the rest stay as in the base.
set grade_core_period 833
set grade_cfg_period 1666

# tile edges: mesh, fabric, AXI4-Lite on cfg_clk, other ports
# The abutting tiles and the fabric run at the same grade. A mesh link is not registered between
# tiles, so two tiles share 833 - 28 = 805 ps and each takes 403 ps as its outside delay.
set grade_tile_budgets {403 416 840 416}

# partitions: outside delay at each input and output
set grade_partition_budgets {
  pec_cluster {505 555}
  pec_router {505 555}
}
