set root [file rootname $report]

# every partition's pin groups and their budgets, as the grade's constraints give them
if {![info exists ::grade_pin_budgets]} {
  error "the partitions' pin budgets (grade_pin_budgets) are not set"
}
set pin_groups {}
set group_budgets {}
dict for {module groups} $::grade_pin_budgets {
  foreach {group pins input output} $groups {
    dict set pin_groups $module $group $pins
    dict set group_budgets $module $group [list $input $output]
  }
}

proc ps {value} {
  format %.1f $value
}

# the worst path of every endpoint that fails, and for setup of those within 50 ps of failing
# Slack exactly 0 passes, so the failing count stops just below it.
proc endpoint_report {delay window file} {
  set common [list -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1]
  set failing [llength [find_timing_paths {*}$common -slack_max -0.0005]]
  set listed [llength [find_timing_paths {*}$common -slack_max $window]]
  set channel [open $file w]
  puts $channel "endpoints: $listed with slack up to $window ps, $failing failing"
  close $channel
  if {$listed} {
    report_checks {*}$common -slack_max $window -format summary -digits 3 >> $file
  }
  return $failing
}

set failing_setup [endpoint_report max 50 $root.setup_ends]
set failing_hold [endpoint_report min -0.0005 $root.hold_ends]
puts "FLAT $mode $corner: failing endpoints, setup $failing_setup, hold $failing_hold"

# Paths are read from the timer's own reports, since a path point's handle can answer no property
# (one at 0x80000000 did).
proc summary_rows {args} {
  with_output_to_variable text {report_checks {*}$args -format summary -digits 3}
  set rows {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+) \([^)]*\)\s+(\S+) \([^)]*\)\s+(-?[0-9.]+)$} $line -> start end slack]} {
      lappend rows [list $start $end $slack]
    } elseif {[string trim $line] ne "" && ![regexp {^(Startpoint\s+Endpoint\s+Slack|-+|No paths found\.)$} $line]} {
      error "unparsed summary line: $line"
    }
  }
  return $rows
}

# the first path of a full report: its data points as {pin arrival}, then its slack and uncertainty
proc full_path {args} {
  with_output_to_variable text {report_checks {*}$args -format full -fields {input_pins} -digits 3}
  set points {}
  set slack ""
  set uncertainty ""
  set arrived 0
  foreach line [split $text \n] {
    if {[regexp {data arrival time} $line]} {
      set arrived 1
    } elseif {!$arrived && [regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\(} $line -> time pin]} {
      lappend points [list $pin $time]
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty} $line -> value]} {
      set uncertainty [expr {-$value}]
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack \(} $line -> slack]} {
      break
    }
  }
  if {![llength $points] || $slack eq "" || $uncertainty eq ""} {
    error "no path, slack or uncertainty in the report of $args"
  }
  list $points $slack $uncertainty $text
}

# clock arrival at a register's clock pin, early and late, from the clock's rising edge
proc clock_arrival {pin} {
  with_output_to_variable text {report_arrival -digits 6 $pin}
  if {![regexp {\((\S+) \^\) r ([-0-9.e+]+):([-0-9.e+]+)} $text -> clock early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  list $early $late
}

proc midpoint {pin} {
  lassign [clock_arrival $pin] early late
  expr {($early + $late) / 2.0}
}

# Sinks of the tree as sign-off's sdc.tcl counts them: the rising-edge registers of core_clk, without
# macros, clock gates and partition views. Read from netlists, the SRAMs do not show as macros to
# sdc.tcl, so the block masters of the LEFs are left out here by name.
set blocks [dict keys $pin_groups]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend blocks [$master getName]
    }
  }
}
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  dict set clock_pins [file dirname $name] $name
}
set sinks {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {$cell ni $blocks && ![string match ICG* $cell]} {
    dict set sinks [get_full_name $pin] [midpoint $pin]
  }
}
if {[dict size $sinks] == 0} {
  error "no register of core_clk"
}

proc mean_of {names} {
  set total 0.0
  foreach name $names {
    set total [expr {$total + [dict get $::sinks $name]}]
  }
  expr {$total / [llength $names]}
}

# clock arrival of the register that owns a data pin, or "" for a port or a macro
proc owner_arrival {pin} {
  set owner [file dirname $pin]
  if {![dict exists $::clock_pins $owner]} {
    return ""
  }
  set name [dict get $::clock_pins $owner]
  if {[dict exists $::sinks $name]} {
    return [dict get $::sinks $name]
  }
  midpoint [get_pins $name]
}

set level_mean [mean_of [dict keys $sinks]]
set summary [open $root.arrivals w]
puts $summary "level $top: mean core_clk arrival [ps $level_mean] ps over [dict size $sinks] registers,\
  mean_clock_arrival [ps [mean_clock_arrival core_clk]] ps"
foreach variable {outside core_outside} {
  if {[info exists ::$variable] && [set at [lsearch [set ::$variable] -reference_pin]] >= 0} {
    set pin [lindex [set ::$variable] $at+1]
    lassign [clock_arrival $pin] early late
    puts $summary "reference pin [get_full_name $pin] at [ps [expr {($early + $late) / 2.0 - $level_mean}]] ps from the\
      mean, early [ps $early] ps, late [ps $late] ps"
  }
}

proc stats {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  set middle [expr {$count / 2}]
  set median [lindex $sorted $middle]
  if {$count % 2 == 0} {
    set median [expr {([lindex $sorted $middle-1] + $median) / 2.0}]
  }
  list $count [lindex $sorted 0] $median [lindex $sorted end]
}

# every port of a partition in exactly one group
proc port_groups {module names} {
  set found {}
  foreach name $names {
    if {$name eq "core_clk"} {
      continue
    }
    set groups {}
    dict for {group patterns} [dict get $::pin_groups $module] {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          lappend groups $group
          break
        }
      }
    }
    if {[llength $groups] != 1} {
      error "$module port $name falls into [llength $groups] pin groups"
    }
    dict lappend found [lindex $groups 0] $name
  }
  return $found
}

# a partition alone: the capture registers of its input groups and the launch registers of its
# output groups, against the mean arrival
if {[dict exists $pin_groups $top]} {
  dict for {group ports} [port_groups $top [lmap port [get_ports *] { get_full_name $port }]] {
    foreach {direction side through} {input capture -from output launch -to} {
      set chosen [get_ports -quiet -filter "direction == $direction" $ports]
      if {[llength $chosen] == 0} {
        continue
      }
      set offsets {}
      set others {}
      set worst ""
      foreach row [summary_rows $through $chosen -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
        lassign $row start end slack
        set register [expr {$direction eq "input" ? $end : $start}]
        set arrival [owner_arrival $register]
        if {$arrival eq "" || ![dict exists $sinks [dict get $clock_pins [file dirname $register]]]} {
          lappend others $register
          continue
        }
        set offset [expr {$arrival - $level_mean}]
        lappend offsets $offset
        if {$worst eq "" || $slack < [lindex $worst 0]} {
          set worst [list $slack $start $end $offset]
        }
      }
      if {[llength $offsets]} {
        lassign [stats $offsets] count low median high
        lassign $worst slack start end offset
        set register [expr {$direction eq "input" ? $end : $start}]
        lassign [clock_arrival [get_pins [dict get $clock_pins [file dirname $register]]]] early late
        puts $summary "$group $direction: $count $side registers from [ps $low] to [ps $high] ps of the mean, median\
          [ps $median]; worst slack [ps $slack] ps from $start to $end, $side register at [ps $offset] ps\
          (early [ps $early] ps, late [ps $late] ps)"
      } else {
        puts $summary "$group $direction: no $side register"
      }
      if {[llength $others]} {
        puts $summary "$group $direction: [llength $others] ends at no register: [join [lrange $others 0 7] {, }]"
      }
    }
  }
}
close $summary

# partition instances, whose second and later copies the linker names after themselves
# (pec_cluster_u_cluster1)
set partitions {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set cell_name [get_property $cell ref_name]
  foreach module [dict keys $pin_groups] {
    if {[string first / $name] < 0 && $cell_name in [list $module ${module}_$name]} {
      dict set partitions $name $module
    }
  }
}
# flat, at each corner: the top's own registers against each partition's port registers, those that
# capture its inputs and those that launch its outputs
if {[llength $levels] > 1 && [dict size $partitions]} {
  set top_registers {}
  foreach name [dict keys $sinks] {
    set inside 0
    foreach instance [dict keys $partitions] {
      if {[string match $instance/* $name]} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      lappend top_registers $name
    }
  }
  if {![llength $top_registers]} {
    error "no register of core_clk at the top"
  }
  set top_mean [mean_of $top_registers]
  set skew [open $root.ports w]
  puts $skew "top registers: [llength $top_registers], mean core_clk arrival [ps $top_mean] ps"
  dict for {instance module} $partitions {
    set members [lsearch -all -inline -glob [dict keys $sinks] $instance/*]
    foreach direction {input output} {
      set pins [get_pins -quiet -filter "direction == $direction" $instance/*]
      set pins [lmap pin $pins { if {[file tail [get_full_name $pin]] eq "core_clk"} continue; set pin }]
      if {$direction eq "input"} {
        set ends [get_fanout -from $pins -endpoints_only -flat]
      } else {
        set ends [get_fanin -to $pins -startpoints_only -flat]
      }
      set offsets {}
      foreach end $ends {
        set owner [file dirname [get_full_name $end]]
        if {![string match $instance/* $owner] || ![dict exists $clock_pins $owner]} {
          continue
        }
        set clock_pin [dict get $clock_pins $owner]
        if {[dict exists $sinks $clock_pin]} {
          lappend offsets [expr {[dict get $sinks $clock_pin] - $top_mean}]
        }
      }
      if {![llength $offsets]} {
        error "$instance: no port register behind its ${direction}s"
      }
      lassign [stats $offsets] count low median high
      set mean [expr {[tcl::mathop::+ {*}$offsets] / $count}]
      puts $skew [format "%s %s %s: %d port registers, mean %+.1f ps from the top's registers (%+.1f to %+.1f, median %+.1f); all its registers %+.1f" \
        $instance $module $direction $count $mean $low $high $median [expr {[mean_of $members] - $top_mean}]]
    }
  }
  close $skew
}

# flat: each partition pin group's worst setup path, taken apart at the partition's edge
if {[llength $levels] > 1 && $corner eq "slow"} {
  if {![dict size $partitions]} {
    error "no partition instance in $top"
  }
  set period [get_property [get_clocks core_clk] period]
  set table [open $root.decomposition w]
  puts $table [join {partition group direction slack launch_offset launch_spread outside inside capture_offset rest
    uncertainty outside_share outside_limit partition_share partition_limit startpoint endpoint} \t]
  set details [open $root.decomposition.rpt w]
  puts "FLAT $mode $corner: tile mean core_clk arrival [ps $level_mean] ps over [dict size $sinks] registers"
  dict for {instance module} $partitions {
    set members [lsearch -all -inline -glob [dict keys $sinks] $instance/*]
    set mean [mean_of $members]
    puts "FLAT $mode $corner: $instance mean core_clk arrival [ps $mean] ps over [llength $members] registers"
    set names [lmap pin [get_pins $instance/*] { file tail [get_full_name $pin] }]
    dict for {group ports} [port_groups $module $names] {
      lassign [dict get $::group_budgets $module $group] input_budget output_budget
      foreach direction {input output} {
        set pins [get_pins -quiet -filter "direction == $direction" [lmap port $ports { string cat $instance/ $port }]]
        if {[llength $pins] == 0} {
          continue
        }
        lassign [full_path -through $pins -path_delay max -group_path_count 1 -sort_by_slack] points slack uncertainty text
        puts $details "$instance $group $direction"
        puts $details $text
        set inside [lmap point $points { string match $instance/* [lindex $point 0] }]
        if {$direction eq "input"} {
          set edge [lsearch -exact $inside 1]
        } else {
          set edge [expr {[lsearch -exact $inside 0] - 1}]
        }
        if {$edge <= 0} {
          error "$instance $group $direction: the worst path does not cross the partition's edge"
        }
        set end [lindex $points end 0]
        set at_edge [lindex $points $edge 1]
        set at_end [lindex $points end 1]

        # a path from a register counts from its clock pin, the first point; one from a tile port
        # counts from the tile's mean arrival, which the port's budget references
        set launch [owner_arrival [lindex $points 0 0]]
        if {$launch eq ""} {
          set origin $level_mean
          set launch $level_mean
          set start [lindex $points 0 0]
        } else {
          set origin [lindex $points 0 1]
          set start [lindex $points 1 0]
        }
        set capture [owner_arrival $end]
        if {$capture eq ""} {
          set capture $level_mean
        }

        if {$direction eq "input"} {
          set outside [expr {$at_edge - $origin}]
          set inside_delay [expr {$at_end - $at_edge}]
        } else {
          set inside_delay [expr {$at_edge - $origin}]
          set outside [expr {$at_end - $at_edge}]
        }
        # the launch clock's late arrival beyond its midpoint goes to the launching side, the rest
        # (setup, uncertainty, the capture clock's early arrival and the pessimism removed) to the
        # capturing side
        set launch_offset [expr {$launch - $mean}]
        set launch_spread [expr {$origin - $launch}]
        set capture_offset [expr {$capture - $mean}]
        set rest [expr {$period - $outside - $inside_delay - $launch_offset - $launch_spread + $capture_offset - $slack}]
        if {$direction eq "input"} {
          set outside_share [expr {$launch_offset + $launch_spread + $outside}]
          set outside_limit $input_budget
          set partition_share [expr {$inside_delay + $rest - $uncertainty - $capture_offset}]
          set partition_limit [expr {$period - $uncertainty - $input_budget}]
        } else {
          set partition_share [expr {$launch_offset + $launch_spread + $inside_delay}]
          set partition_limit [expr {$period - $uncertainty - $output_budget}]
          set outside_share [expr {$outside + $rest - $uncertainty - $capture_offset}]
          set outside_limit $output_budget
        }
        puts $table [join [list $instance $group $direction [ps $slack] [ps $launch_offset] [ps $launch_spread] \
          [ps $outside] [ps $inside_delay] \
          [ps $capture_offset] [ps $rest] [ps $uncertainty] [ps $outside_share] [ps $outside_limit] [ps $partition_share] \
          [ps $partition_limit] $start $end] \t]
      }
    }
  }
  close $table
  close $details
}
