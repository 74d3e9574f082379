# The hold path behind every hold buffer of a level's final database, in one timing mode.
#
# HOLD_MODE is func or shift, read from the level's sign-off constraints, or flow, the flow's own
# file under which the buffers went in. For each buffer and corner the tightest hold path through
# its output is timed on the extracted parasitics. One tab-separated line per buffer, at the corner
# of least slack: buffer, corner, slack, start pin, end pin, launch and capture clock arrival at the
# two registers (empty at a port), delay of the hold buffers on the path, their count, and whether
# the buffer's net feeds a scan input through repair buffers. All times in ps; a buffer that no
# path of the mode passes gets "untimed" and empty fields. Written to $::env(HOLD_TABLE).
source [file join [file dirname [info script]] .. flow common.tcl]
source $flow_dir/reports.tcl

set mode $::env(HOLD_MODE)
read_db $level_dir/final.odb
foreach corner $corners {
  read_spef -corner $corner $level_dir/final.spef
}

# port budgets count from the extracted clock arrival
set clock_tree_built 1
if {$mode eq "flow"} {
  read_sdc $::env(FLOW_SDC)
} elseif {$mode in {func shift}} {
  set ::env(SIGNOFF_MODE) $mode
  read_sdc constraints/$level.sdc
} else {
  error "HOLD_MODE is func, shift or flow, not '$mode'"
}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set repair_pattern {^(load_slew|max_length|max_cap|wire|rebuffer|split|hold)\d+$}

proc repair_buffer {inst} {
  global repair_pattern
  return [expr {[regexp $repair_pattern [$inst getName]] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]}]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

# a scan input among the sinks below a buffer, through other repair buffers
proc feeds_scan_input {inst} {
  set front [list [[output_iterm $inst] getNet]]
  while {[llength $front] > 0} {
    set front [lassign $front net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set sink [$iterm getInst]
      if {[repair_buffer $sink]} {
        lappend front [[output_iterm $sink] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        return 1
      }
    }
  }
  return 0
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# {pin arrival} pairs of one section of a path in the timer's JSON form
proc section_points {text first last} {
  set start [string first "\"$first\"" $text]
  set end [string first "\"$last\"" $text $start]
  if {$start < 0 || $end < 0} {
    return {}
  }
  set points {}
  foreach {match pin arrival} [regexp -all -inline {"pin": "([^"]*)",[^{}]*?"arrival": ([-0-9.e+]+)} \
      [string range $text $start $end]] {
    lappend points $pin $arrival
  }
  return $points
}

proc path_figures {pin scene} {
  with_output_to_variable text {
    report_checks -path_delay min -through $pin -scenes $scene -format json
  }
  if {![regexp {"slack": ([-0-9.e+]+)} $text -> slack]} {
    return {}
  }
  if {![regexp {"startpoint": "([^"]*)"} $text -> start] || ![regexp {"endpoint": "([^"]*)"} $text -> end]} {
    error "hold_paths: a path through $pin without its end points"
  }
  set launch ""
  set launch_points [section_points $text source_clock_path source_path]
  if {[llength $launch_points] > 0} {
    set launch [ps [lindex $launch_points end]]
  }
  set capture ""
  set capture_points [section_points $text target_clock_path data_arrival_time]
  if {[llength $capture_points] > 0} {
    set capture [ps [lindex $capture_points end]]
  }

  # each hold buffer's stage, from the point before its input to its output
  set padding 0.0
  set buffers 0
  set previous ""
  foreach {point arrival} [section_points $text source_path target_clock_path] {
    if {[regexp {^hold\d+/Y$} $point] && $previous ne ""} {
      set padding [expr {$padding + $arrival - $previous}]
      incr buffers
    }
    if {![regexp {^hold\d+/A$} $point]} {
      set previous $arrival
    }
  }
  return [list [ps $slack] $start $end $launch $capture [ps $padding] $buffers]
}

set scenes [scene_names]
set channel [open $::env(HOLD_TABLE) w]
puts $channel "mode\t$mode\t$level"
set count 0
foreach inst [$block getInsts] {
  if {![regexp {^hold\d+$} [$inst getName]]} {
    continue
  }
  set out [output_iterm $inst]
  if {$out eq ""} {
    error "hold_paths: [$inst getName] has no output"
  }
  set pin [get_pins "[$inst getName]/[[$out getMTerm] getName]"]
  set worst {}
  set worst_scene ""
  foreach scene $scenes {
    set figures [path_figures $pin $scene]
    if {[llength $figures] > 0 && ([llength $worst] == 0 || [lindex $figures 0] < [lindex $worst 0])} {
      set worst $figures
      set worst_scene $scene
    }
  }
  set scan [feeds_scan_input $inst]
  if {[llength $worst] == 0} {
    puts $channel [join [list [$inst getName] untimed "" "" "" "" "" "" "" $scan] "\t"]
  } else {
    puts $channel [join [list [$inst getName] $worst_scene {*}$worst $scan] "\t"]
  }
  incr count
}
puts $channel "buffers\t$count"
close $channel
puts "hold_paths: $count hold buffers in mode $mode written to $::env(HOLD_TABLE)"
