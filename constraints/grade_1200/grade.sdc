# The 1,200 MHz speed grade. Read ahead of a level's own constraints, whose functional periods and
# port budgets it sets; shift and the rest stay as in the base.
set grade_core_period 833
set grade_cfg_period 1666

# tile edges: mesh, fabric, AXI4-Lite on cfg_clk, other ports
# The abutting tiles and the fabric run at the same grade. A mesh link is not registered between
# tiles, so two tiles share 833 - 28 = 805 ps and each takes 403 ps as its outside delay.
set grade_tile_budgets {403 416 840 416}

# partitions: outside delay of each pin group at its inputs and outputs, in ps
# scripts/grade_budgets.py wrote these from the flat timing of run 20 at SS: each group's worst
# path is split where it crosses the partition's edge, and its slack shared evenly between the
# outside and the partition, in steps of 5 ps.
set grade_pin_budgets {
  pec_cluster {
    pass {pass_*} 500 585
    fill {fill_*} 385 425
    drain {drain_* mac_count*} 435 525
    control {core_rst_n scan_en test_mode scan_in* scan_out*} 560 605
  }
  pec_router {
    mesh {mesh_*} 545 620
    fabric {fab_in_data* fab_in_valid fab_out_data* fab_out_valid} 555 580
    fabric_ready {fab_in_ready fab_out_ready} 525 580
    fill {clu_*} 390 425
    drain {os_*} 380 510
    pass {gbf_*} 460 555
    control {core_rst_n scan_en test_mode scan_in* scan_out* tile_x* tile_y*} 535 615
  }
}
