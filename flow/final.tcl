source [file join [file dirname [info script]] common.tcl]
source $flow_dir/reports.tcl

read_db $level_dir/route_detail.odb

# threshold swaps of the routed database's last setup repair, same footprint and pins
if {[info exists ::env(FINAL_SWAPS)] && $::env(FINAL_SWAPS) ne ""} {
  set channel [open $::env(FINAL_SWAPS)]
  foreach line [split [string trim [read $channel]] "\n"] {
    lassign $line name from to
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from || ![$inst swapMaster [[ord::get_db] findMaster $to]]} {
      error "final: cannot change $name from $from to $to"
    }
  }
  close $channel
}

# sign-off reads the DEF, written before extraction, which drops the router's patches
write_db $level_dir/final.odb
write_def $level_dir/final.def
write_verilog $level_dir/final.v

read_extracted_parasitics $level_dir/final.spef

# budgets from the extracted clock arrival
set clock_tree_built 1
read_constraints $level_dir/constraints.rpt
set_propagated_clock [all_clocks]

report_corners $level_dir/final
report_clocks $level_dir/final.clock.rpt final
if {[llength [block_instances pec_*]] > 0} {
  report_block_clocks $level_dir/final.blocks.rpt core_clk core_clk
}
report_design_area
