source [file join [file dirname [info script]] common.tcl]
source $flow_dir/scan.tcl
source $flow_dir/spares.tcl
source $flow_dir/fanout_tree.tcl

load_stage place_global
set_wire_values
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

# the nets and gates that the B1 change files rewire keep their names through repair
if {[info exists eco_hooks]} {
  foreach object [concat [[ord::get_db_block] getNets] [[ord::get_db_block] getInsts]] {
    foreach pattern $eco_hooks {
      if {[string match $pattern [$object getName]]} {
        $object setDoNotTouch 1
      }
    }
  }
}

# sign-off wants a buffer between every switching port and the logic, and the spare share counts them
buffer_ports -inputs -outputs
insert_spare_cells

# the scan enable switches only in shift, at 100 MHz
if {![info exists scan_enable_fanout]} {
  set scan_enable_fanout 32
}
build_fanout_tree [port_load_net scan_en] BUFx4_ASAP7_75t_R $scan_enable_fanout scan_en_tree

# slew, load and fanout, the scan enable tree among them
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
repair_timing -setup

detailed_placement
improve_placement

# second round on the legal placement, where the wires are known better
estimate_parasitics -placement
repair_timing -setup
detailed_placement
cover_far_flops
check_placement -verbose
spare_reach_report

# results at the slow corner, ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format end > $level_dir/place_detail.ends.rpt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 > $level_dir/place_detail.paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $level_dir/place_detail.hold.rpt
report_design_area
set worst [worst_slack -max]
set tns [total_negative_slack -max]
set channel [open $level_dir/place_detail.metrics w]
puts $channel [format "worst_slack_ps %.1f" $worst]
puts $channel [format "tns_ps %.1f" $tns]
puts $channel [format "cell_area_um2 %.1f" [standard_cell_area 0]]
puts $channel "instances [llength [[ord::get_db_block] getInsts]]"
set flavours [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
set cells [expr {[dict get $flavours L] + [dict get $flavours R] + [dict get $flavours SL]}]
puts $channel [format "slvt_share %.3f" [expr {double([dict get $flavours SL]) / $cells}]]
close $channel
puts [format "placed: worst slack %.1f ps, tns %.1f ps" $worst $tns]

save_stage place_detail
write_verilog $level_dir/place_detail.v
