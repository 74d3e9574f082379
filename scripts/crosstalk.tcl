set level $::env(XTALK_LEVEL)
set side $::env(XTALK_SIDE)
set factor $::env(XTALK_FACTOR)
set spef $::env(XTALK_SPEF)
set table $::env(XTALK_TABLE)
set paths_report $::env(XTALK_PATHS)
set clock_written $::env(XTALK_CLOCK_WRITTEN)
set clock_spef $::env(XTALK_CLOCK_SPEF)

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

# the single driver of a net, a pin or an input port, and whether it is a port
proc net_driver {net} {
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  set port 0
  if {[llength $drivers] == 0} {
    set drivers [get_ports -quiet -of_objects $net -filter "direction == input"]
    set port 1
  }
  if {[llength $drivers] != 1} {
    return {}
  }
  return [list [lindex $drivers 0] $port]
}

# a clock net is one whose driver carries a clock, or a clock's source port
set clock_nets [dict create]
foreach net [get_nets *] {
  set found [net_driver $net]
  if {$found eq ""} {
    continue
  }
  lassign $found driver port
  if {$port} {
    set clock [dict exists $clock_sources [get_full_name $driver]]
  } else {
    set clock [expr {[llength [get_property $driver clocks]] > 0}]
  }
  if {$clock} {
    dict set clock_nets [get_full_name $net] 1
  }
}
if {[dict size $clock_nets] == 0} {
  give_up "no net carries a clock"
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
  global delay worst clock_nets
  set stages [dict create]
  foreach net [get_nets *] {
    set found [net_driver $net]
    if {$found eq ""} {
      continue
    }
    lassign $found driver port
    set cell [dict create rise {} fall {}]
    if {$port} {
      set cell [dict create rise 0.0 fall 0.0]
    }
    set clock [dict exists $clock_nets [get_full_name $net]]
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

# Copy the header, name map and ports of the SPEF, and the sections of the clock nets alone.
# Names are compared without the SPEF's escapes, as the timer gives them.
proc write_clock_spef {source target} {
  global clock_nets
  set input [open $source]
  set output [open $target w]
  set names [dict create]
  set mapping 0
  set in_nets 0
  set keep 0
  set written 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\*D_NET\s+(\S+)} $line -> name]} {
      set in_nets 1
      if {[dict exists $names $name]} {
        set name [dict get $names $name]
      }
      set keep [dict exists $clock_nets [regsub -all {\\(.)} $name {\1}]]
      incr written $keep
    } elseif {!$in_nets} {
      if {$line eq "*NAME_MAP"} {
        set mapping 1
      } elseif {[regexp {^\*[A-Z]} $line]} {
        set mapping 0
      } elseif {$mapping && [regexp {^(\*\d+)\s+(\S+)$} $line -> index name]} {
        dict set names $index $name
      }
      puts $output $line
      continue
    }
    if {$keep} {
      puts $output $line
      if {$line eq "*END"} {
        puts $output ""
        set keep 0
      }
    }
  }
  close $input
  close $output
  return $written
}

# worst change of a net's stage delay over its sinks, taken as a loss on the hold side
proc worst_change {sinks changed_sinks} {
  global side
  set worst_sink ""
  set change ""
  dict for {sink value} $sinks {
    set moved [expr {[dict get $changed_sinks $sink] - $value}]
    if {$side eq "hold"} {
      set moved [expr {-$moved}]
    }
    if {$change eq "" || $moved > $change} {
      set change $moved
      set worst_sink $sink
    }
  }
  return [list $worst_sink $change]
}

# the worst path of each clock group, cut at its start point
proc path_parts {start endpoint} {
  global delay
  set path [lindex [find_timing_paths -through $start -to $endpoint -path_delay $delay] 0]
  if {$path eq ""} {
    give_up "no path from [get_full_name $start] to [get_full_name $endpoint]"
  }
  set start_arrival [get_property [lindex [get_property $path points] 0] arrival]
  return [list [ps $start_arrival] [ps [expr {[get_property $path arrival] - $start_arrival}]] \
    [ps [get_property $path required]] [ps [get_property $path slack]]]
}

proc read_bound {} {
  global factor spef
  if {[catch {read_spef -coupling_reduction_factor $factor $spef} message]} {
    give_up "parasitics at factor $factor: $message"
  }
}

# nominal
set nominal_figures [side_figures]
set nominal [net_stages]

# the bound on every net
read_bound
set bound_figures [side_figures]
set bound [net_stages]

# The data nets at the bound: the clock nets' own sections are read again at factor 1 over the
# bound. The reader replaces only the nets in a file, so the data nets keep the bound.
set written [write_clock_spef $spef $clock_written]
need_file $clock_spef "clock-net parasitics"
if {[catch {read_spef -coupling_reduction_factor 1 $clock_spef} message]} {
  give_up "clock-net parasitics $clock_spef: $message"
}
set data_figures [side_figures]
set data [net_stages]

# Each net's wire must be that of its reading: a clock net's nominal, a data net's the bound.
set misread [dict create 1 {} 0 {}]
dict for {net figures} $nominal {
  if {![dict exists $bound $net] || ![dict exists $data $net]} {
    give_up "net $net is not timed in every reading"
  }
  set clock [lindex $figures 5]
  set expected [expr {$clock ? [lindex $figures 3] : [lindex [dict get $bound $net] 3]}]
  set found [lindex [dict get $data $net] 3]
  if {abs($found - $expected) > 1e-4 * max(1.0, $expected)} {
    dict lappend misread $clock [list $net $found $expected]
  }
}
set problems {}
foreach clock {1 0} kind {"clock nets not at nominal" "data nets not at the bound"} {
  set nets [dict get $misread $clock]
  if {[llength $nets] > 0} {
    lassign [lindex $nets 0] net found expected
    lappend problems "[llength $nets] $kind (the first $net, $found fF of wire against $expected fF)"
  }
}
if {[llength $problems] > 0} {
  give_up "with the clock-net parasitics $clock_spef, [join $problems {, and }]"
}
set clock_checked 0
dict for {net figures} $nominal {
  incr clock_checked [lindex $figures 5]
}
set data_checked [expr {[dict size $nominal] - $clock_checked}]

# every row, with the failing data nets' path ends at the data-net reading
set rows {}
set failing_nets {}
set coupled 0
set coupling_total 0.0
dict for {net figures} $nominal {
  lassign $figures driver sinks capacitance wire slack clock
  lassign [dict get $bound $net] - bound_sinks - bound_wire bound_slack
  lassign [dict get $data $net] - data_sinks - data_wire data_slack
  set coupling [expr {abs($bound_wire - $wire) / abs($factor - 1.0)}]
  set coupling_total [expr {$coupling_total + $coupling}]
  if {$coupling > 0} {
    incr coupled
  }
  lassign [worst_change $sinks $bound_sinks] worst_sink change
  lassign [worst_change $sinks $data_sinks] - data_change
  set endpoint ""
  # judged on the table's rounding, as the report reads it
  if {[ps $data_slack] < 0 && !$clock} {
    set path [lindex [find_timing_paths -through [get_nets $net] -path_delay $delay -sort_by_slack] 0]
    if {$path eq ""} {
      give_up "no path through $net, whose slack is [ps $data_slack] ps"
    }
    set endpoint [get_full_name [get_property $path endpoint]]
    lappend failing_nets $net
  }
  lappend rows [join [list $net $driver [dict size $sinks] $clock [format %.4f $coupling] [format %.4f $capacitance] \
    [format %.4f $wire] [format %.4f $bound_wire] [format %.4f $data_wire] $worst_sink [ps $change] [ps $data_change] \
    [ps $slack] [ps $bound_slack] [ps $data_slack] $endpoint] \t]
}
if {$coupled == 0} {
  give_up "the timer finds no coupling capacitance in $spef"
}

# failing paths and the worst path of each group at the data-net reading
set channel [open $paths_report w]
puts $channel "$level $side, data nets at factor $factor, clock nets at 1, [llength $failing_nets] data nets below zero slack"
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

set worst_paths {}
foreach path [find_timing_paths -path_delay $delay -sort_by_slack] {
  set start [get_property $path startpoint]
  set endpoint [get_property $path endpoint]
  lappend worst_paths [list $start $endpoint [path_parts $start $endpoint]]
}

# the same paths on every net at the bound
read_bound
set bound_parts {}
foreach worst $worst_paths {
  lappend bound_parts [path_parts {*}[lrange $worst 0 1]]
}

# late paths at factor 2 and early ones at 0, which also moves the capture clock against the launch
read_spef -max -coupling_reduction_factor 2 $spef
read_spef -min -coupling_reduction_factor 0 $spef
set split_figures [side_figures]

read_spef $spef

set channel [open $table w]
puts $channel "# level $level"
puts $channel "# side $side"
puts $channel "# factor $factor"
puts $channel "# nominal [join $nominal_figures { }]"
puts $channel "# bound [join $bound_figures { }]"
puts $channel "# data [join $data_figures { }]"
puts $channel "# split [join $split_figures { }]"
puts $channel "# unannotated $unannotated"
puts $channel "# clock_nets [dict size $clock_nets]"
puts $channel "# clock_spef $clock_spef"
puts $channel "# clock_sections_written $written"
puts $channel "# wires_checked $clock_checked $data_checked"
foreach worst $worst_paths bound_part $bound_parts {
  lassign $worst start endpoint data_part
  puts $channel "# worst_path [get_full_name $start] [get_full_name $endpoint] [join [path_parts $start $endpoint] { }]\
    [join $bound_part { }] [join $data_part { }]"
}
foreach row $rows {
  puts $channel $row
}
puts $channel "# coupled_nets $coupled"
puts $channel "# coupling_fF [format %.4f $coupling_total]"
puts $channel "# rows [llength $rows]"
close $channel

puts "XTALK $level $side: nominal [join $nominal_figures { }], bound [join $bound_figures { }],\
  data nets [join $data_figures { }], [llength $failing_nets] data nets fail"
exit 0
