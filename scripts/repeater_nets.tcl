# Nets that carry the buffers added by repair, from a level's final database.
#
# Each hold buffer, slew repeater and setup rebuffer is traced back through the other repair
# buffers to the net that synthesis gave it, its root. One line per root net, tab-separated:
# repair cells on it, net, driver, driver x and y (um), half the perimeter of the box around the
# driver and every sink below the repair buffers (um), sinks, partitions among the sinks, counts
# by kind, and the first eight sinks. Written to $::env(REPEATER_REPORT).
source [file join [file dirname [info script]] .. flow common.tcl]

read_db $level_dir/final.odb
set block [ord::get_db_block]
set repair_pattern {^(load_slew|max_length|max_cap|wire|fanout|rebuffer|split|hold)\d+$|^scan_en_tree_\d+_\d+$}

proc repair_buffer {inst} {
  global repair_pattern
  return [expr {[regexp $repair_pattern [$inst getName]] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc root_net {net} {
  for {set depth 0} {$depth < 1000} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "" || ![repair_buffer [$driver getInst]]} {
      return $net
    }
    set upstream [input_net [$driver getInst]]
    if {$upstream eq ""} {
      return $net
    }
    set net $upstream
  }
  error "repair buffers in a loop at [$net getName]"
}

proc iterm_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [$box xMin]
    set y [$box yMin]
  }
  return [list $x $y]
}

# sinks below a net, through repair buffers: {x y name}
proc tree_sinks {net} {
  set sinks {}
  set front [list $net]
  while {[llength $front] > 0} {
    set front [lassign $front current]
    foreach iterm [$current getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[repair_buffer $inst]} {
        set next [output_net $inst]
        if {$next ne ""} {
          lappend front $next
        }
      } else {
        lappend sinks [list {*}[iterm_point $iterm] "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        set box [$bterm getBBox]
        lappend sinks [list [$box xMin] [$box yMin] [$bterm getName]]
      }
    }
  }
  return $sinks
}

set counts [dict create]
foreach inst [$block getInsts] {
  if {![repair_buffer $inst]} {
    continue
  }
  set net [input_net $inst]
  if {$net eq ""} {
    continue
  }
  regsub {[_0-9]+$} [$inst getName] "" kind
  dict incr counts "[[root_net $net] getName]\t$kind"
}
set roots [dict create]
dict for {key count} $counts {
  lassign [split $key "\t"] net kind
  dict set roots $net $kind $count
}

set channel [open $::env(REPEATER_REPORT) w]
dict for {name kinds} $roots {
  set net [$block findNet $name]
  set driver [net_driver $net]
  if {$driver ne ""} {
    set driver_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    lassign [iterm_point $driver] x y
  } else {
    set bterm [lindex [$net getBTerms] 0]
    set driver_name "port:[$bterm getName]"
    set box [$bterm getBBox]
    set x [$box xMin]
    set y [$box yMin]
  }
  set sinks [tree_sinks $net]
  set xs [list $x]
  set ys [list $y]
  set blocks {}
  foreach sink $sinks {
    lappend xs [lindex $sink 0]
    lappend ys [lindex $sink 1]
    if {[regexp {^(u_cluster\d|u_router)/} [lindex $sink 2] -> part]} {
      lappend blocks $part
    }
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
  set total [tcl::mathop::+ {*}[dict values $kinds]]
  puts $channel [join [list $total $name $driver_name [format %.1f [expr {$x / 1000.0}]] \
    [format %.1f [expr {$y / 1000.0}]] [format %.1f $span] [llength $sinks] [lsort -unique $blocks] \
    $kinds [lrange [lmap sink $sinks {lindex $sink 2}] 0 7]] "\t"]
}
close $channel
puts "repeater_nets: [dict size $roots] nets with repair buffers written to $::env(REPEATER_REPORT)"
