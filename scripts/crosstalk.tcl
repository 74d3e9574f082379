set level $::env(XTALK_LEVEL)
set side $::env(XTALK_SIDE)
set factor $::env(XTALK_FACTOR)
set spef $::env(XTALK_SPEF)
set table $::env(XTALK_TABLE)
set paths_report $::env(XTALK_PATHS)

if {$side eq "setup"} {
  set delay max
  set worst max
} elseif {$side eq "hold"} {
  set delay min
  set worst min
} else {
  error "XTALK_SIDE is setup or hold, not '$side'"
}
if {$factor == 1} {
  error "XTALK_FACTOR must differ from the nominal 1"
}

proc give_up {message} {
  puts "XTALK $::level $::side: cannot judge: $message"
  exit 2
}

proc need_file {path what} {
  if {$path eq "" || ![file isfile $path]} {
    give_up "no $what ($path)"
  }
}

# views and netlist
foreach lef $::env(XTALK_LEFS) {
  need_file $lef "LEF"
  read_lef $lef
}
foreach lib $::env(XTALK_LIBS) {
  need_file $lib "Liberty"
  read_liberty $lib
}
need_file $::env(XTALK_NETLIST) "netlist"
read_verilog $::env(XTALK_NETLIST)
if {[catch {link_design $level} message]} {
  give_up "link: $message"
}

need_file $spef "extracted parasitics"
if {[catch {read_spef $spef} message]} {
  give_up "parasitics: $message"
}

# Drivers without parasitics count only where their net has a load, such as the open carry
# outputs of the adders; any other is a net that the extraction or the reader missed.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  give_up "the annotation report has no counts"
}
if {$partial > 0} {
  give_up "$partial drivers are annotated in part"
}
set loaded_drivers {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    set pin [get_ports -quiet $name]
  }
  if {[llength $pin] == 0} {
    give_up "unannotated driver $name is neither a pin nor a port"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend loaded_drivers $name
  }
}
if {[llength $loaded_drivers] > 0} {
  give_up "[llength $loaded_drivers] loaded nets without parasitics, the first [lindex $loaded_drivers 0]"
}

# constraints of the mode, in order, with the budgets on the extracted clock arrival
set ::env(SIGNOFF_MODE) $::env(XTALK_MODE)
set ::clock_tree_built 1
set unmatched {}
foreach sdc $::env(XTALK_SDC) {
  need_file $sdc "SDC"
  # at the global level, so that a file read ahead can set what a later one reads
  if {[catch {with_output_to_variable messages [list uplevel #0 [list source $sdc]]} message]} {
    give_up "SDC $sdc: $message"
  }
  puts $messages
  foreach line [split $messages \n] {
    if {[regexp {not found|does nothing} $line]} {
      lappend unmatched $line
    }
  }
}
if {[llength $unmatched] > 0} {
  give_up "constraints match nothing, as [llength $unmatched] warnings tell, the first: [lindex $unmatched 0]"
}
set_propagated_clock [all_clocks]
set clock_sources [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_sources [get_full_name $source] 1
  }
}

proc ps {value} {
  if {abs($value) > 1e20} {
    return inf
  }
  return [format %.2f $value]
}

proc side_figures {} {
  global delay
  set failing [dict create]
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -slack_max 0] {
    set slack [get_property $path slack]
    if {$slack < 0} {
      dict set failing [get_full_name [get_property $path endpoint]] $slack
    }
  }
  return [list [ps [worst_slack -$delay]] [ps [total_negative_slack -$delay]] [dict size $failing]]
}

# total and wire capacitance of a net, the larger where its pins give a range
proc net_load {net} {
  set name [get_full_name $net]
  with_output_to_variable text [list report_net -digits 4 $name]
  set load {}
  foreach kind {Total Wire} {
    if {![regexp "$kind capacitance: (\[0-9.\]+)(-(\[0-9.\]+))?" $text -> low - high]} {
      give_up "no capacitance in the report of net $name"
    }
    lappend load [expr {$high eq "" ? $low : $high}]
  }
  return $load
}

# worst stage delay of every net at each sink, from the driver's input arcs through the wire
# At a port the outside driver's delay is left out, so only the wire counts there.
proc net_stages {} {
  global delay worst clock_sources
  set stages [dict create]
  foreach net [get_nets *] {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    set cell [dict create rise {} fall {}]
    set port 0
    if {[llength $drivers] == 0} {
      set drivers [get_ports -quiet -of_objects $net -filter "direction == input"]
      set cell [dict create rise 0.0 fall 0.0]
      set port 1
    }
    if {[llength $drivers] != 1} {
      continue
    }
    set driver [lindex $drivers 0]
    if {$port} {
      set clock [dict exists $clock_sources [get_full_name $driver]]
    } else {
      set clock [expr {[llength [get_property $driver clocks]] > 0}]
    }
    if {[dict get $cell rise] eq ""} {
      foreach edge [get_timing_edges -to $driver] {
        foreach transition {rise fall} {
          set value [get_property $edge delay_${delay}_$transition]
          set known [dict get $cell $transition]
          if {$known eq ""} {
            dict set cell $transition $value
          } else {
            dict set cell $transition [tcl::mathfunc::$worst $known $value]
          }
        }
      }
    }
    set sinks [dict create]
    foreach edge [get_timing_edges -from $driver] {
      set values {}
      foreach transition {rise fall} {
        set arc [dict get $cell $transition]
        if {$arc eq ""} {
          set arc 0.0
        }
        lappend values [expr {$arc + [get_property $edge delay_${delay}_$transition]}]
      }
      dict set sinks [get_full_name [get_property $edge to_pin]] [tcl::mathfunc::$worst {*}$values]
    }
    if {[dict size $sinks] == 0} {
      continue
    }
    dict set stages [get_full_name $net] [list [get_full_name $driver] $sinks {*}[net_load $net] \
      [get_property $driver slack_$delay] $clock]
  }
  return $stages
}

# nominal, the bound, and the bound with late paths at factor 2 and early ones at 0, which
# also moves the capture clock against the launch
set nominal_figures [side_figures]
set nominal [net_stages]

if {[catch {read_spef -coupling_reduction_factor $factor $spef} message]} {
  give_up "parasitics at factor $factor: $message"
}
set bound_figures [side_figures]
set bound [net_stages]

read_spef -max -coupling_reduction_factor 2 $spef
read_spef -min -coupling_reduction_factor 0 $spef
set split_figures [side_figures]

# the bound again, for its failing nets and paths
read_spef -coupling_reduction_factor $factor $spef
set rows {}
set failing_nets {}
set coupled 0
set coupling_total 0.0
dict for {net figures} $nominal {
  if {![dict exists $bound $net]} {
    give_up "net $net is not timed at the bound"
  }
  lassign $figures driver sinks capacitance wire slack clock
  lassign [dict get $bound $net] - bound_sinks - bound_wire bound_slack
  set coupling [expr {abs($bound_wire - $wire) / abs($factor - 1.0)}]
  set coupling_total [expr {$coupling_total + $coupling}]
  if {$coupling > 0} {
    incr coupled
  }
  set worst_sink ""
  set change ""
  dict for {sink value} $sinks {
    set moved [expr {[dict get $bound_sinks $sink] - $value}]
    if {$side eq "hold"} {
      set moved [expr {-$moved}]
    }
    if {$change eq "" || $moved > $change} {
      set change $moved
      set worst_sink $sink
    }
  }
  set endpoint ""
  if {$bound_slack < 0} {
    # a clock net is on the clock paths of its failing ends, which -through does not follow
    set path [lindex [find_timing_paths -through [get_nets $net] -path_delay $delay] 0]
    if {$path ne ""} {
      set endpoint [get_full_name [get_property $path endpoint]]
    } elseif {$clock} {
      set endpoint "(clock)"
    } else {
      give_up "no path through $net, whose slack is [ps $bound_slack] ps"
    }
    lappend failing_nets $net
  }
  lappend rows [join [list $net $driver [dict size $sinks] [format %.4f $coupling] [format %.4f $capacitance] \
    $worst_sink [ps $change] [ps $slack] [ps $bound_slack] $endpoint] \t]
}
if {$coupled == 0} {
  give_up "the timer finds no coupling capacitance in $spef"
}

set channel [open $paths_report w]
puts $channel "$level $side, coupling at factor $factor, [llength $failing_nets] nets below zero slack"
close $channel
set endpoints [dict create]
foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -slack_max 0] {
  if {[get_property $path slack] < 0} {
    dict set endpoints [get_full_name [get_property $path endpoint]] 1
  }
}
foreach endpoint [dict keys $endpoints] {
  report_checks -to $endpoint -path_delay $delay -format full_clock_expanded -fields {cap slew} -digits 1 >> $paths_report
}

# the worst path of each clock at the bound and at nominal, cut at its start point
proc path_parts {endpoint} {
  global delay
  set path [lindex [find_timing_paths -to $endpoint -path_delay $delay] 0]
  set start [get_property [lindex [get_property $path points] 0] arrival]
  return [list [ps $start] [ps [expr {[get_property $path arrival] - $start}]] \
    [ps [get_property $path required]] [ps [get_property $path slack]]]
}

set worst_paths {}
foreach path [find_timing_paths -path_delay $delay -sort_by_slack] {
  set endpoint [get_full_name [get_property $path endpoint]]
  lappend worst_paths [list [get_full_name [get_property $path startpoint]] $endpoint [path_parts $endpoint]]
}
read_spef $spef

set channel [open $table w]
puts $channel "# level $level"
puts $channel "# side $side"
puts $channel "# factor $factor"
puts $channel "# nominal [join $nominal_figures { }]"
puts $channel "# bound [join $bound_figures { }]"
puts $channel "# split [join $split_figures { }]"
puts $channel "# unannotated $unannotated"
foreach worst $worst_paths {
  lassign $worst start endpoint bound_parts
  puts $channel "# worst_path $start $endpoint [join [path_parts $endpoint] { }] [join $bound_parts { }]"
}
foreach row $rows {
  puts $channel $row
}
puts $channel "# coupled_nets $coupled"
puts $channel "# coupling_fF [format %.4f $coupling_total]"
puts $channel "# rows [llength $rows]"
close $channel

puts "XTALK $level $side: nominal [join $nominal_figures { }], bound [join $bound_figures { }], [llength $failing_nets] nets fail"
exit 0
