source [file join [file dirname [info script]] common.tcl]

set clock_tree_built 1
load_stage route_global
set_propagated_clock [all_clocks]
set_wire_values
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

# the pin-face keepouts steer placement only; the filler treats them as hard, and rows left
# empty under them cut the n-wells between a keepout and the next tap, so they go first
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}
# fillers go in first, so that the router sees every row full
filler_placement $fill_cells
check_placement -verbose

detailed_route -output_drc $level_dir/route_detail.drc.rpt -droute_end_iter 64 \
  -droute_time_limit $route_time_limit -verbose 1
set violations [detailed_route_num_drvs]
puts "route_detail: $violations violations left by the router"

set channel [open $level_dir/route_detail.metrics w]
puts $channel "router_violations $violations"
close $channel
save_stage route_detail
