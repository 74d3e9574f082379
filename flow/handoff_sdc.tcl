source [file join [file dirname [info script]] common.tcl]

read_db $level_dir/final.odb
foreach corner $corners {
  read_spef -corner $corner $level_dir/final.spef
}

proc timing_figures {} {
  set lines [list "endpoints [sta::endpoint_count]"]
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    foreach {side check} {max setup min hold} {
      lappend lines [format "%s %s worst %.3f total %.3f" $scene $check \
        [worst_slack -$side -scene $scene] [total_negative_slack -$side -scene $scene]]
      with_output_to_variable ends {
        report_checks -path_delay $side -scene $scene -format end -group_path_count 50
      }
      lappend lines [string trim $ends]
    }
  }
  return [join $lines "\n"]
}

# The committed constraints take their mode from SIGNOFF_MODE, as sign-off reads them, and count
# the port budgets from a register near the clock tree's mean arrival, which a helper outside the
# project finds. The timer writes them out with both resolved, so the file stands alone. The
# driving cell is written with the library of the first corner: that name is dropped, so that
# each corner takes its own cell.
set clock_tree_built 1
set mode_sdc $::env(MODE_SDC)
set figures_file $::env(MODE_FIGURES)
if {![info exists ::env(CHECK_SDC)]} {
  set level_sdc constraints/$level.sdc
  if {[info exists ::env(LEVEL_SDC)]} {
    set level_sdc $::env(LEVEL_SDC)
  }
  read_sdc $level_sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp -digits 4 $mode_sdc

  set channel [open $mode_sdc]
  set text [read $channel]
  close $channel
  regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text
  set channel [open $mode_sdc w]
  puts -nonewline $channel $text
  close $channel

  set channel [open $figures_file w]
  puts $channel [timing_figures]
  close $channel
} else {
  # the written file must time the layout exactly as the committed constraints do
  read_sdc $mode_sdc
  set_propagated_clock [all_clocks]
  set channel [open $figures_file]
  set expected [string trim [read $channel]]
  close $channel
  set found [timing_figures]
  if {$found ne $expected} {
    set channel [open $::env(CHECK_REPORT).diff w]
    puts $channel "committed constraints:\n$expected\n\nwritten constraints:\n$found"
    close $channel
    error "$mode_sdc times the layout otherwise than the committed constraints of $level; see $::env(CHECK_REPORT).diff"
  }
  set channel [open $::env(CHECK_REPORT) w]
  puts $channel "$mode_sdc times the layout as constraints/$level.sdc does at [join $corners {, }]"
  puts $channel $found
  close $channel
}
