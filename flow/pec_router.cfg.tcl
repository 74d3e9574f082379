# floorplan
set utilization 0.52
set core_margin 0.54
set row_pair 0.54
set macro_gap 2.16
set macro_halo 2.16
set middle_width 30.0
set link_band 12.0
set mesh_band 14.0
set pin_face_keepout 5.4
set pin_face_density 60

# pins: mesh ports on the edges that face their tiles, links beside the clusters, the rest south
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M3 M5}
# The staging and global-buffer ports stand over their logic, west of the fabric outputs: at the
# east end their wires ran 15 um west along the edge, the only gcells over capacity in global routing.
set pin_groups {
  {top 0.26 0.74 {mesh_n_*}}
  {left {$mesh_low} {$mesh_high} {mesh_w_*}}
  {right {$mesh_low} {$mesh_high} {mesh_e_*}}
  {left {$mesh_high} {$link_high} {clu_fill_valid[0] clu_fill_flit[0:74] clu_act_free[0] clu_wgt_ready[0]}}
  {right {$mesh_high} {$link_high} {clu_fill_valid[1] clu_fill_flit[75:149] clu_act_free[1] clu_wgt_ready[1]}}
  {left {$link_low} {$mesh_low} {clu_fill_valid[2] clu_fill_flit[150:224] clu_act_free[2] clu_wgt_ready[2]}}
  {right {$link_low} {$mesh_low} {clu_fill_valid[3] clu_fill_flit[225:299] clu_act_free[3] clu_wgt_ready[3]}}
  {bottom 0.02 0.30 {fab_in_*}}
  {bottom 0.30 0.52 {mesh_s_*}}
  {bottom 0.52 0.70 {os_* gbf_* core_clk core_rst_n scan_en test_mode scan_in[*] scan_out[*] tile_x[*] tile_y[*]}}
  {bottom 0.70 0.98 {fab_out_*}}
}

# power grid
set grid_script grid_partition.tcl
set grid_pin_layer M6
# M5 pairs stand symmetric about the middle column, so that one lies 1.4 um inside each SRAM pin
# face, where the SRAM clock buffers and hold buffers gather; at an offset of 1.2 the nearest was
# 4 um away and the bottom corners dropped 0.44% (run 5)
set grid_straps {
  {M5 0.12 0.072 5.4 4.056}
  {M6 0.288 0.096 5.4 0.513}
}

# scan
set scan_domains {core_clk {0 1 2 3 4 5 6 7}}
set scan_max_length 1000

# placement
# the crosstalk bound in the estimates: coupling's share of the extracted capacitance (37.9%), see
# the plan's section on crosstalk
set coupling_estimate 0.4
# the column is 158 um tall, and long nets of the switch got x1 drivers
set max_wire_length 50
set min_signal_layer M2
set min_clock_layer M4
set max_signal_layer M6
set place_density 0.62
# the crossbar in the middle column crowds M3 unless cells swell where routes gather
set place_global_options {-routability_driven -keep_resize_below_overflow 0}

# spare cells
set spare_clock core_clk
set spare_area_fraction 0.02
set spare_reach 25.0
set spare_fields {}

# clock tree
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_leaf_buffer BUFx4_ASAP7_75t_L
set clock_max_skew 30
# Every clock net below the tree's upper levels (leaf nets, clock gates' outputs) takes the tree's
# double-spacing rule too. In the router it cut the clock nets' coupling from 282 to 119 fF and
# the crosstalk bound's reading with the launch clock late and the capture clock early from
# -23.9 to -6.7 ps, and routed clean (see the plan's section on crosstalk).
set clock_ndr_lower 1
set clock_balance {}

# scan chains again after the tree, in its order, timed at the corner where hold binds. A hop may
# run 2 um further to save each ps by which its capture clock would come late, and the hop out of
# a clock net's registers leaves from one with 100 ps of setup slack where it can.
set scan_order_corner fast
set scan_order_weight 2.0
set scan_order_exit_slack 100

# repair after the tree and after global routing. Sign-off's hold slack came out about 1 ps under
# the hold margin in trials (8 ps gave +6.9 ps, 12 ps gave +10.6 ps, run 11), and a path inside
# the partition lost at most 0.7 ps more when timed flat across the tile (flat timing of run 9).
# With the staging ports moved, sign-off read +2.3 ps at 8 ps, on an input port's budget path,
# and flat timing across the tile +8.4 ps (run 12). At 20 ps, two thirds of the hold buffers sat
# on nets into a scan input.
set setup_margin 10
set route_eco_setup_margin 5
# setup swaps after routing by each cell's gain, judged at the crosstalk bound
set route_eco_rule gain
set route_eco_coupling {slow 2 fast 0}
set hold_margin 8

# routing
# M3 and M5 carry the crossbar out of the middle column, and at 0.25 it overflowed there
set route_adjustments {M2 0.15 M3-M6 0.1}
set route_time_limit 3600
# each threshold flavour fills its own gaps
set fill_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
  DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# final report
set upper_layer_rc {}
