source [file join [file dirname [info script]] common.tcl]
source $flow_dir/scan.tcl

load_stage floorplan
set_wire_values
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

# first pass by wire length, for the chain order
global_placement -density $place_density
stitch_scan_chains

# timing-driven pass from there, at the real clock
global_placement -timing_driven -virtual_cts -skip_initial_place -density $place_density {*}$place_global_options
connect_scan_ports

estimate_parasitics -placement
report_worst_slack -max
report_tns
save_stage place_global
