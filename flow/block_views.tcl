source [file join [file dirname [info script]] common.tcl]

read_db $level_dir/final.odb
read_spef $level_dir/final.spef

# The timing model would count the driving cell of the clock port into every arc, so the views
# are written from a copy of the constraints without set_driving_cell.
set source [open constraints/$level.sdc]
set text [read $source]
close $source
set kept [lsearch -all -inline -not -regexp [split $text "\n"] {^\s*set_driving_cell\s}]
set view_sdc $level_dir/views.$corners.sdc
set channel [open $view_sdc w]
puts $channel [join $kept "\n"]
close $channel

set clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

set suffix [dict get {slow "" typical _typical fast _fast} $corners]
write_timing_model -cell_name $level $level_dir/$level$suffix.lib
if {$corners eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $level_dir/$level.lef
}
