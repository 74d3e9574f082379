set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top $::env(FLAT_TOP)
set report $::env(FLAT_REPORT)
set trial [expr {[info exists ::env(FLAT_TRIAL)] && $::env(FLAT_TRIAL)}]
set unloaded {}
if {[info exists ::env(FLAT_ESTIMATED)] && $::env(FLAT_ESTIMATED)} {
  lappend unloaded "extracted parasitics (placement estimates instead)"
}

proc give_up {message} {
  puts "FLAT $::mode $::corner: cannot run: $message"
  exit 2
}

proc need_file {path what} {
  if {$path eq "" || ![file isfile $path]} {
    give_up "no $what ($path)"
  }
}

# kit and SRAM views, then every level as a netlist
foreach lef $::env(FLAT_LEFS) {
  need_file $lef "LEF"
  read_lef $lef
}
foreach lib $::env(FLAT_LIBS) {
  need_file $lib "Liberty"
  read_liberty $lib
}
set levels $::env(FLAT_LEVELS)
foreach level $levels {
  lassign $level module netlist spef
  need_file $netlist "netlist of $module"
  read_verilog $netlist
}

# a wrapper of several abutted copies of the first level, which then stand under its instances
set tile [lindex $levels 0 0]
set copies {""}
set wrapper ""
if {[info exists ::env(FLAT_WRAPPER)] && $::env(FLAT_WRAPPER) ne ""} {
  set wrapper $::env(FLAT_WRAPPER)
  need_file $wrapper "wrapper netlist"
  read_verilog $wrapper
  set channel [open $wrapper]
  set found [regexp -all -inline -line "^\\s*$tile\\s+(\\S+)\\s*\\(" [read $channel]]
  close $channel
  set copies [lsort [lmap {match name} $found { set name }]]
  if {[llength $copies] == 0} {
    give_up "$top has no instance of $tile"
  }
}
if {[catch {link_design -hier $top} message]} {
  give_up "link: $message"
}

# parasitics of each level, a partition's under each of its instances
set top_netlist [lindex $levels 0 1]
set channel [open $top_netlist]
set top_text [read $channel]
close $channel

foreach level $levels {
  lassign $level module netlist spef
  if {$module eq $tile} {
    set instances {""}
  } else {
    set found [regexp -all -inline -line "^\\s*$module\\s+(\\S+)\\s*\\(" $top_text]
    set instances [lsort [lmap {match name} $found { set name }]]
    if {[llength $instances] == 0} {
      give_up "$tile has no instance of $module"
    }
  }
  if {$spef eq ""} {
    lappend unloaded "parasitics of $module"
    continue
  }
  need_file $spef "parasitics of $module"
  # sign-off writes | as the divider where a flat name holds a slash; the reader takes the
  # divider from the file's header, and the annotation check below catches any net it misses
  foreach copy $copies {
    foreach instance $instances {
      set path [join [lsearch -all -inline -not -exact [list $copy $instance] ""] /]
      if {$path eq ""} {
        read_spef $spef
      } else {
        read_spef -path $path $spef
      }
    }
  }
}

with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
foreach line [split $annotation \n] {
  if {[string match Found* $line]} {
    puts "FLAT $mode $corner: [string trim $line]"
  }
}
set channel [open [file rootname $report].annotation w]
puts $channel $annotation
close $channel

# drivers without parasitics count only where their net has no load (open spare outputs, unused
# carry outputs); any other is a net that the extraction missed
set loaded_drivers 0
foreach line [lrange [split $annotation \n] 1 end] {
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
    incr loaded_drivers
  }
}
puts "FLAT $mode $corner: $loaded_drivers unannotated drivers with loads"
if {$loaded_drivers > 0} {
  lappend unloaded "parasitics of $loaded_drivers loaded nets"
}

# constraints of the mode, as sign-off reads them, file by file in the given order
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built $::env(FLAT_CLOCKS_BUILT)
if {[llength $::env(FLAT_SDC)] == 0} {
  give_up "no SDC"
}
foreach sdc $::env(FLAT_SDC) {
  need_file $sdc "SDC"
  if {[catch {source $sdc} message]} {
    give_up "SDC $sdc: $message"
  }
}
# a bad case's own constraints, after the mode's
if {[info exists ::env(FLAT_EXTRA)] && $::env(FLAT_EXTRA) ne ""} {
  need_file $::env(FLAT_EXTRA) "extra constraints"
  source $::env(FLAT_EXTRA)
}
# the tile's SDC names no SRAM, so their typical-only views get the partitions' derate here
set srams [get_lib_cells -quiet {*/fakeram_256x64 */fakeram7_128x64}]
if {[llength $srams] > 0} {
  set_timing_derate -early -cell_delay 0.90 $srams
  set_timing_derate -late -cell_delay 1.10 $srams
}
if {$::clock_tree_built} {
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
} else {
  lappend unloaded "clock trees (clocks ideal)"
}

# slack
set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_total [total_negative_slack -max]
set hold_total [total_negative_slack -min]
set channel [open $report w]
puts $channel "mode $mode, corner $corner"
puts $channel "not loaded: [expr {[llength $unloaded] ? [join $unloaded {, }] : {nothing}}]"
close $channel
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report

puts "FLAT $mode $corner: setup [format %.1f $setup] ps (total [format %.1f $setup_total]), hold [format %.1f $hold] ps (total [format %.1f $hold_total])"

# paths over the wrapper's links, between the copies
if {$wrapper ne ""} {
  set links [get_nets -quiet $::env(FLAT_LINKS)]
  if {[llength $links] == 0} {
    give_up "no link net matches '$::env(FLAT_LINKS)'"
  }
  foreach {delay name} {max setup min hold} {
    set paths [find_timing_paths -through $links -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      give_up "no $name path crosses the links"
    }
    set link_$name [get_property [lindex $paths 0] slack]
    report_checks -through $links -path_delay $delay -format full_clock_expanded -digits 1 >> $report
  }
  puts "FLAT $mode $corner: over [llength $links] link nets, setup [format %.1f $link_setup] ps, hold [format %.1f $link_hold] ps"
}
# the caller's own reports on the timed design
if {[info exists ::env(FLAT_AFTER)] && $::env(FLAT_AFTER) ne ""} {
  need_file $::env(FLAT_AFTER) "report script"
  if {[catch {source $::env(FLAT_AFTER)} message]} {
    puts $::errorInfo
    give_up "$::env(FLAT_AFTER): $message"
  }
}
if {[llength $unloaded]} {
  puts "FLAT $mode $corner: not loaded: [join $unloaded {, }]"
}
if {$setup < 0 || $hold < 0} {
  puts "FLAT $mode $corner: FAIL"
  exit 1
}
if {[llength $unloaded] && !$trial} {
  puts "FLAT $mode $corner: FAIL, incomplete"
  exit 1
}
puts "FLAT $mode $corner: [expr {$trial ? {PASS as a trial} : {PASS}}]"
exit 0
