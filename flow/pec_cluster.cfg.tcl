# floorplan
# The core keeps the width fixed at RTL freeze, so that the tile keeps its outline.
set utilization 0.52
set outline_core_width 85.104
set core_margin 0.54
set row_pair 0.54
set macro_gap 2.16
set macro_halo 2.16
set macro_orient MY
set column_from_bottom {fakeram7_128x64 fakeram_256x64 fakeram_256x64 fakeram7_128x64}
set pin_face_keepout 5.4
set pin_face_density 60
set pin_edge_keepout 2.16
set pin_edge_density 50

# pins, all on the inner edge, bottom towards the router. The pass descriptor comes from the
# top's sequencer below the router to all four clusters, which are mirrored in y, so its pins sit
# nearest the channel between the cluster rows: from the middle of the edge its 64 wires spanned
# 253 um and carried 1,022 of the top's repair buffers.
set pin_layers_horizontal {M4}
set pin_layers_vertical {M5}
set pin_groups {
  {right 0.03 0.12 {pass_valid pass_desc[*] pass_ready}}
  {right 0.14 0.40 {fill_valid fill_flit[*] fill_act_free fill_wgt_ready}}
  {right 0.42 0.50 {core_clk core_rst_n scan_en test_mode scan_in[*] scan_out[*]}}
  {right 0.65 0.97 {drain_valid[*] drain_data[*] drain_last[*] drain_ready[*] mac_count[*]}}
}

# power grid
set grid_script grid_partition.tcl
set grid_pin_layer M6
set grid_straps {
  {M5 0.12 0.072 5.4 1.200}
  {M6 0.288 0.096 5.4 0.513}
}

# scan
set scan_domains {core_clk {0 1 2 3 4 5 6 7}}
set scan_max_length 1000

# placement
# the crosstalk bound in the estimates, as in the router and the top: the cluster's coupling is
# 21% of its extracted capacitance, but 42% on the port net that missed hold at the bound
set coupling_estimate 0.4
set min_signal_layer M2
set min_clock_layer M4
set max_signal_layer M6
set place_density 0.62
# Timing-driven placement kept the buffers of its repair passes, made on a rough placement: they
# were most of the setup rebuffers (1,532 here, 3,543 at the top), the scan enable's tree among
# them, eleven levels deep. At 0 they are dropped, and repair starts once the placement is legal.
set place_global_options {-keep_resize_below_overflow 0}

# nets and gates that the B1 change files rewire, kept from repair
set eco_hooks {*.credit_ok}

# spare cells
set spare_clock core_clk
set spare_area_fraction 0.02
set spare_reach 25.0
set spare_fields {
  {*switch* 0.5}
}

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

# repair after the tree and after global routing. Sign-off's hold slack came out 3 to 5 ps under
# the hold margin here (12 ps gave +6.9 ps, 8 ps gave +4.8 ps), and a path inside the partition lost at
# most 0.7 ps more when timed flat across the tile (flat timing of run 9), so 12 ps leaves about
# 6 ps at sign-off. At 20 ps, most of the hold buffers sat on nets into a scan input.
set setup_margin 10
# after detailed routing, threshold swaps alone aim 5 ps past zero: on the router's clock gate
# enable from fab_out_ready, sign-off read 1 ps less than the flow's final report (run 16)
set route_eco_setup_margin 5
# setup swaps after routing by each cell's gain, judged at the crosstalk bound
set route_eco_rule gain
set route_eco_coupling {slow 2 fast 0}
set hold_margin 12

# routing
set route_adjustments {M2-M6 0.25}
set route_time_limit 3600
# each threshold flavour fills its own gaps
set fill_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
  DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# final report
set upper_layer_rc {}
