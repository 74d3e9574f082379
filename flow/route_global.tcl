source [file join [file dirname [info script]] common.tcl]
source $flow_dir/reports.tcl
source $flow_dir/clocks.tcl

set clock_tree_built 1
load_stage clock_tree
set_propagated_clock [all_clocks]
set_wire_values
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

# capacity held back on each layer, set from the congestion map of earlier runs
foreach {layers share} $route_adjustments {
  set_global_routing_layer_adjustment $layers $share
}

file delete $level_dir/route_global.congestion.rpt
set first_overflow [global_route_logged $level_dir/route_global -allow_congestion -congestion_iterations 100]
estimate_parasitics -global_routing
report_corners $level_dir/route_global.before

# repair on the routed wires, then route the changed nets again
global_route -start_incremental
if {[llength [block_instances pec_*]] > 0} {
  set clock_estimate -global_routing
  clock_wire_values balance nominal
  balance_blocks core_clk core_clk $block_balance_cells {slow fast} $level_dir/route_global.block_balance.rpt
  if {[clock_wire_values balance coupled]} {
    estimate_parasitics -global_routing
  }
}
repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin
repair_hold $setup_margin $hold_margin
detailed_placement
check_placement -verbose
set overflow [global_route_logged $level_dir/route_global -end_incremental]
if {$overflow eq ""} {
  set overflow $first_overflow
}
lassign $overflow adjusted_overflow track_overflow

estimate_parasitics -global_routing
report_corners $level_dir/route_global
set channel [open $level_dir/route_global.metrics a]
puts $channel "overflow_first [lindex $first_overflow 0]"
puts $channel "overflow $adjusted_overflow"
puts $channel "overflow_beyond_tracks $track_overflow"
close $channel
report_clocks $level_dir/route_global.clock.rpt routed
save_stage route_global

# Detailed routing starts only where every gcell edge has a track for each of its wires. Edges
# that pass the adjusted capacity but still have free tracks are reported and let through.
if {$track_overflow != 0} {
  puts "route_global: overflow $track_overflow beyond the tracks, see $level_dir/route_global.congestion.rpt"
  exit 1
}
if {$adjusted_overflow != 0} {
  puts "route_global: $adjusted_overflow gcell edges over the adjusted capacity, all with free tracks"
}
