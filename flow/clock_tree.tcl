source [file join [file dirname [info script]] common.tcl]
source $flow_dir/clocks.tcl
source $flow_dir/scan.tcl
source $flow_dir/reports.tcl
source $flow_dir/fanout_tree.tcl

load_stage place_detail
set_wire_values
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

# The platform prices clock wires at 51 ohm/um, but they route on M4 and above, so the tree is
# built on M5's values.
set_wire_rc -clock -layer $clock_wire_layer

# clock gates whose registers stand on both sides of a partition
if {[info exists clock_gate_regions]} {
  if {[split_clock_gates ICG* $clock_gate_regions] > 0} {
    detailed_placement
  }
}

clock_wire_values tree nominal

# CTS_ARGS adds options that the place-and-route tool's make include gives its tree builder
set tree_options {}
if {[info exists ::env(CTS_ARGS)]} {
  set tree_options $::env(CTS_ARGS)
}
# a level may name the clock nets that get the tree's non-default rule
if {[info exists clock_ndr]} {
  lappend tree_options -apply_ndr $clock_ndr
}
# The SRAMs' clock pins stay on the tree as sinks. Taken off and joined one level above a leaf
# through a buffer of their own, they came 20 to 40 ps after the registers around them, which set
# the partitions' register spread and padded the SRAMs' inputs for hold.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew {*}$tree_options
buffer_bare_clock_ports $clock_leaf_buffer
set clock_tree_built 1
if {[info exists scan_enable_fanout]} {
  restore_fanout_room scan_en_tree $scan_enable_fanout
}
if {[llength [block_instances pec_*]] > 0} {
  balance_blocks core_clk core_clk $block_balance_cells {slow fast} $level_dir/block_balance.rpt
}
if {[llength $clock_balance] > 0} {
  if {![info exists clock_balance_corner]} {
    set clock_balance_corner slow
  }
  balance_clock {*}$clock_balance $clock_leaf_buffer $clock_balance_corner
}
clock_wire_values tree coupled

puts "clock_tree: [copy_enable_drivers $enable_copy_reach] clock gate enables from copies of their drivers"

# the clock gates' outputs and the leaf nets may take the tree's non-default rule too
if {[info exists clock_ndr_lower] && $clock_ndr_lower} {
  puts "clock_tree: [rule_on_clock_nets] lower clock nets on the tree's non-default rule"
}

# port budgets now count from the registers' mean arrival
read_constraints $level_dir/constraints.rpt
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clocks $level_dir/clock_tree.tree.rpt built

# scan chains again, in the tree's order, before any hold repair
if {[info exists scan_order_corner]} {
  restitch_scan_chains $scan_order_corner $scan_order_weight $scan_order_exit_slack
  estimate_parasitics -placement
}

# setup first, then hold at both corners with a margin
repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin
repair_hold $setup_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clocks $level_dir/clock_tree.clock.rpt repaired
if {[llength [block_instances pec_*]] > 0} {
  if {[clock_wire_values report nominal]} {
    estimate_parasitics -placement
  }
  report_block_clocks $level_dir/clock_tree.blocks.rpt core_clk core_clk
  if {[clock_wire_values report coupled]} {
    estimate_parasitics -placement
  }
}
report_corners $level_dir/clock_tree
save_stage clock_tree
