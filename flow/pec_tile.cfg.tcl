# floorplan
set core_margin 1.08
set channel 12.0
set side_channel 12.0
set macro_halo 1.08
set cluster_orients {R0 MY MX R180}

# M7 bands kept for the chip's broadcast buses, at the same places in every tile
set reserved_layer M7
set reserved_pitch 30.0
set reserved_width 10.0
set reserved_offset 0.0

# pins: mesh ports face their neighbours, opposite ports mirrored so that tiles abut
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M3 M5}
set pin_groups {
  {top {$column_low + 0.36 * $column_span} {$column_low + 0.64 * $column_span} {mesh_n_*}}
  {left {$channel_low} {$channel_high} {mesh_w_*}}
  {bottom {$column_low} {$column_low + 0.22 * $column_span} {fab_in_*}}
  {bottom {$column_low + 0.22 * $column_span} {$column_low + 0.36 * $column_span} {axi_* irq cfg_clk cfg_rst_n}}
  {bottom {$column_low + 0.64 * $column_span} {$column_low + 0.78 * $column_span} {core_clk core_rst_n scan_en test_mode scan_in[*] scan_out[*] tile_x[*] tile_y[*]}}
  {bottom {$column_low + 0.78 * $column_span} {$column_high} {fab_out_*}}
}
set pin_mirrors {
  {mesh_n_ mesh_s_}
  {mesh_w_ mesh_e_}
}

# power grid: partitions end on M6, the tile adds M7 to M9
set grid_script grid_tile.tcl
set grid_pin_layer M9
set grid_straps {
  {M5 0.12 0.072 5.4 0.300}
  {M6 0.288 0.096 5.4 0.513}
}
# The top's straps stop where the rows stop, short of the partitions, so that wires reach the
# partition pins beside them. Straps cut at the edge left detailed routing with spacing faults
# wherever an M6 strap met the router's pin edge.
set partition_grid_halo $macro_halo
# every fourth M9 pair lies under a column of the bump array (53.4816 um, a fifth of the width),
# VDD under the VDD columns and VSS under the VSS columns
set upper_straps {
  {M7 0.544 4.0 30.0 24.0}
  {M8 1.6 3.4 10.0 4.0}
  {M9 1.6 3.4 13.3704 7.2904}
}
set middle_strap_width 0.544
set middle_strap_spacing 0.4
set middle_pairs 2

# scan: the tile's own chains, three on core_clk and one on cfg_clk
set scan_domains {core_clk {40 41 42} cfg_clk {43}}
set scan_max_length 1000

# placement
# the crosstalk bound in the estimates: coupling's share of the extracted capacitance (38.5%), see
# the plan's section on crosstalk
set coupling_estimate 0.4
set min_signal_layer M2
set min_clock_layer M4
set max_signal_layer M7
set place_density 0.70
set place_global_options {-keep_resize_below_overflow 0}

# nets and gates that the B1 change files rewire, kept from repair
set eco_hooks {*.u_requant.clip u_regs.status_w1c_strobe u_regs.u_status_hook/*}

# spare cells
set spare_clock core_clk
set spare_area_fraction 0.02
set spare_reach 25.0
set spare_fields {
  {*requant* 0.5}
  {net:*status_* 0.5}
}

# clock tree
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_leaf_buffer BUFx4_ASAP7_75t_L
set clock_gate_regions u_router
# sizes for the buffers in front of the partitions' clock pins, in steps of a few ps
set block_balance_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L
  BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L
  BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_max_skew 30
# Every clock net below the tree's upper levels (leaf nets, clock gates' outputs) takes the tree's
# double-spacing rule too. In the router it cut the clock nets' coupling from 282 to 119 fF and
# the crosstalk bound's reading with the launch clock late and the capture clock early from
# -23.9 to -6.7 ps, and routed clean (see the plan's section on crosstalk).
set clock_ndr_lower 1
# The upper half of the tree's levels get the non-default rule, as in the partitions. Where blocks
# cover most of the core the tree builder would give it to every net, those into the partitions'
# clock pins too, and the wire into the router's pin, amid its staging ports, then left the one
# gcell edge over capacity in global routing.
set clock_ndr half
# the register bank's cfg_clk tree waits for core_clk's, to which it is synchronous
set clock_balance {cfg_clk core_clk}
# cfg_clk's registers drive the sequencer's, on core_clk, and hold binds at FF: the delay at
# cfg_clk's root is set there. Balanced at SS, cfg_clk came 22 ps before core_clk at FF.
set clock_balance_corner fast

# repair after the tree and after global routing. Sign-off's hold slack came out about 1 ps over
# the hold margin (slack-only runs on side builds: 8 ps gave +8.9 ps, 12 ps +11.1 ps, 20 ps
# +13.8 ps), and flat timing of run 9 found hold across the tile 0.6 ps worse than the top's own.
# The top's registers now spread over 21 ps at SS, against 56 ps in run 9.
set setup_margin 10
set route_eco_setup_margin 5
# setup swaps after routing by each cell's gain, judged at the crosstalk bound
set route_eco_rule gain
set route_eco_coupling {slow 2 fast 0}
set hold_margin 8

# routing
# The global routes' estimates put the partitions within 5 ps of the top's registers, and the
# extracted layout up to 25 ps later at SS. After routing, each partition's own branch of the
# tree takes its thresholds again by the extracted wires.
set route_block_balance 1
set route_adjustments {M2-M7 0.25}
set route_time_limit 3600
# each threshold flavour fills its own gaps
set fill_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
  DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# final report: sign-off values for the grid layers above M7
set upper_layer_rc {{M8 8.4e-3} {M9 8.9e-3}}
