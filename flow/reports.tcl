proc scene_names {} {
  return [lmap scene [sta::scenes] {$scene name}]
}

proc first_number {text pattern} {
  if {[regexp $pattern $text -> value]} {
    return $value
  }
  return ""
}

# skew and mean insertion delay of every clock at every corner, with the tool's own reports behind
proc report_clocks {path title} {
  set channel [open $path w]
  puts $channel "clocks $title"
  set lines {}
  foreach scene [scene_names] {
    foreach clock [all_clocks] {
      set name [get_name $clock]
      set mean [mean_clock_arrival $name $scene]
      with_output_to_variable skew_text {
        report_clock_skew -clocks $clock -scenes $scene -digits 1
      }
      with_output_to_variable latency_text {
        report_clock_latency -clocks $clock -scenes $scene -digits 1
      }
      set skew [first_number $skew_text {(-?[0-9.]+)\s+setup skew}]
      set arrivals {}
      set sinks [::clock_arrival::sinks $name]
      if {[dict exists $sinks $scene]} {
        set arrivals [lsort -real [dict values [dict get $sinks $scene]]]
      }
      set spread 0.0
      if {[llength $arrivals] > 0} {
        set spread [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]
      }
      lappend lines [format "%-8s %-8s mean insertion %7.1f ps  register spread %6.1f ps  skew with gates %s ps" \
        $scene $name $mean $spread $skew]
      puts $channel "== $scene $name"
      puts $channel [string trim $skew_text]
      puts $channel [string trim $latency_text]
    }
  }
  puts $channel ""
  foreach line $lines {
    puts $channel $line
    puts "clocks $title: $line"
  }
  close $channel
}

# worst and total slack for setup and hold at each corner, area and counts, and the worst paths
proc report_corners {stem} {
  set channel [open $stem.metrics w]
  foreach scene [scene_names] {
    foreach {side check} {max setup min hold} {
      set worst [worst_slack -$side -scene $scene]
      set total [total_negative_slack -$side -scene $scene]
      puts $channel [format "%s_%s_wns_ps %.1f" $scene $check [expr {min($worst, 0.0)}]]
      puts $channel [format "%s_%s_worst_slack_ps %.1f" $scene $check $worst]
      puts $channel [format "%s_%s_tns_ps %.1f" $scene $check $total]
      puts [format "%s: %s %s worst slack %.1f ps, tns %.1f ps" [file tail $stem] $scene $check $worst $total]
    }
  }
  set area 0.0
  set counts [dict create cells 0 buffers 0 flops 0 fill 0 taps 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      continue
    } elseif {[regexp {^(FILLER|DECAP)} $name]} {
      dict incr counts fill
    } elseif {[string match TAPCELL* $name]} {
      dict incr counts taps
    } else {
      dict incr counts cells
      set master [$inst getMaster]
      set area [expr {$area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
      if {[regexp {^(BUF|HB)} $name]} {
        dict incr counts buffers
      }
      if {[[$inst getMaster] isSequential]} {
        dict incr counts flops
      }
    }
  }
  puts $channel [format "cell_area_um2 %.1f" $area]
  dict for {kind count} $counts {
    puts $channel "$kind $count"
  }
  close $channel

  foreach scene [scene_names] {
    report_checks -path_delay max -scenes $scene -group_path_count 5 -sort_by_slack \
      -fields {slew cap fanout} -digits 1 > $stem.$scene.setup.rpt
    report_checks -path_delay min -scenes $scene -group_path_count 5 -sort_by_slack \
      -digits 1 > $stem.$scene.hold.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $stem.limits.rpt
}

# Global routing with its congestion table printed, which also goes into STEM.congestion.rpt.
# Returns the overflow that the table ends with, against the capacity left after the adjustments,
# and the part of it that finds no free track, which is what detailed routing would have to solve.
proc global_route_logged {stem args} {
  with_output_to_variable text {
    global_route -verbose {*}$args
  }
  puts $text
  set channel [open $stem.congestion.rpt a]
  puts $channel $text
  close $channel
  set overflow ""
  set within_tracks 0
  foreach line [split $text "\n"] {
    regexp {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> overflow
    if {[regexp {GRT-9010\] (\d+) gcell edges exceed the adjusted capacity.*all have free tracks} $line -> edges]} {
      set within_tracks $edges
    }
  }
  if {$overflow eq ""} {
    return {}
  }
  return [list $overflow [expr {max($overflow - $within_tracks, 0)}]]
}

# early and late arrival of a clock's rising edge at a pin, as the timer reports it
proc pin_clock_arrival {pin clock scene} {
  with_output_to_variable text {
    report_arrival -scene $scene -digits 3 $pin
  }
  if {[regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

# mean of the earliest and latest register arrival inside a block, from its timing view
proc view_insertion {lib_file pin} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    return ""
  }
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind" $text $start]
    if {$at >= 0 && [regexp -start $at {values\("([0-9.]+)} $text -> first]} {
      lappend values $first
    }
  }
  if {[llength $values] != 2} {
    return ""
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2}]
}

# the timing view of a block at a corner, from the files that the session read
proc block_view {inst scene} {
  set libs $::env(BLOCK_LIBS)
  if {$scene ne "slow"} {
    set libs $::env(BLOCK_[string toupper $scene]_LIBS)
  }
  return [lsearch -inline -glob $libs */[[$inst getMaster] getName]*.lib]
}

# where the registers inside each block see the clock, against the top's own registers
proc report_block_clocks {path clock pin_name} {
  set channel [open $path w]
  foreach scene [scene_names] {
    set own [mean_clock_arrival $clock $scene]
    puts $channel [format "%-6s %-8s top registers, mean %7.1f ps" $scene $clock $own]
    foreach inst [block_instances pec_*] {
      set lib [block_view $inst $scene]
      if {$lib eq ""} {
        continue
      }
      set pin [get_pins "[$inst getName]/$pin_name"]
      set arrival [pin_clock_arrival $pin $clock $scene]
      set inside [view_insertion $lib $pin_name]
      if {$arrival eq "" || $inside eq ""} {
        continue
      }
      set total [expr {$arrival + $inside}]
      puts $channel [format "%-6s %-8s %-12s pin %7.1f + inside %7.1f = %7.1f ps, %+6.1f ps from the top's registers" \
        $scene $clock [$inst getName] $arrival $inside $total [expr {$total - $own}]]
    }
  }
  close $channel
  set channel [open $path]
  puts [read $channel]
  close $channel
}

# extracted parasitics of the routed database, written to a SPEF and read back at every corner
proc read_extracted_parasitics {spef} {
  global upper_layer_rc platform corners
  # the kit gives M8 and M9 no resistance, and the top's grid ends there
  foreach layer_rc $upper_layer_rc {
    lassign $layer_rc layer resistance
    set_layer_rc -layer $layer -resistance $resistance
  }
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}
