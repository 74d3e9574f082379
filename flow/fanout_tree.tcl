# Trees for wide nets that switch only in a slow mode, such as the scan enable in shift at 100 MHz:
# loads are split by place into groups of max_fanout, each under a buffer at its middle.

proc load_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    lassign [inst_center $inst] x y
    lappend points [list "[$inst getName]/[[$iterm getMTerm] getName]" $x $y]
  }
  return $points
}

# halves along the longer side of the box around the points until each part is small enough
proc split_points {points limit} {
  if {[llength $points] <= $limit} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  # parts of whole groups, so that few buffers are left half full
  set groups [expr {([llength $points] + $limit - 1) / $limit}]
  set half [expr {($groups / 2) * $limit}]
  if {$half == 0} {
    set half [expr {[llength $points] / 2}]
  }
  return [concat [split_points [lrange $sorted 0 [expr {$half - 1}]] $limit] \
              [split_points [lrange $sorted $half end] $limit]]
}

proc build_fanout_tree {net buffer max_fanout prefix} {
  set points [load_points $net]
  set level 0
  set count 0
  while {[llength $points] > $max_fanout} {
    set next {}
    set index 0
    foreach group [split_points $points $max_fanout] {
      set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]]] / [llength $group])}]
      set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]]] / [llength $group])}]
      set name "${prefix}_${level}_$index"
      insert_buffer -buffer_cell $buffer -load_pins [get_pins [lmap point $group {lindex $point 0}]] \
        -location [list [to_um $x] [to_um $y]] -buffer_name $name -net_name ${name}_out
      lappend next [list "$name/A" $x $y]
      incr index
      incr count
    }
    set points $next
    incr level
  }
  puts [format "fanout tree %s: %d buffers in %d levels on %s" $prefix $count $level [$net getName]]
  return $count
}

# the net behind a port's input buffer, or the port's own net where it has none
proc port_load_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && [regexp {^input\d+$} [[$iterm getInst] getName]]} {
      foreach out [[$iterm getInst] getITerms] {
        if {[[$out getMTerm] getIoType] eq "OUTPUT"} {
          return [$out getNet]
        }
      }
    }
  }
  return $net
}

# Gates that the tree builder copies later join their original's leaf. Loads beyond the limit move
# to the nearest leaf of the same tree that has room, so that every leaf keeps the room it was built
# with.
proc restore_fanout_room {prefix limit} {
  set leaves [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ${prefix}_* [$inst getName]]} {
      set net [[$inst findITerm Y] getNet]
      set loads [lmap iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
        set iterm
      }]
      dict set leaves $net [list $inst $loads]
    }
  }
  set moved 0
  dict for {net entry} $leaves {
    lassign $entry driver loads
    set excess [expr {[llength $loads] - $limit}]
    if {$excess <= 0} {
      continue
    }
    # loads other than scan flops first (copies of gates and their buffers), then the farthest
    lassign [inst_center $driver] driver_x driver_y
    set ranked [lsort -integer -decreasing -index 1 [lmap iterm $loads {
      set inst [$iterm getInst]
      lassign [inst_center $inst] x y
      set copy [expr {![string match SDF* [[$inst getMaster] getName]]}]
      list $iterm [expr {$copy * 1000000000 + abs($x - $driver_x) + abs($y - $driver_y)}]
    }]]
    foreach item [lrange $ranked 0 [expr {$excess - 1}]] {
      set iterm [lindex $item 0]
      lassign [inst_center [$iterm getInst]] x y
      set best ""
      set best_distance 0
      dict for {other other_entry} $leaves {
        lassign $other_entry other_driver other_loads
        if {$other eq $net || [llength $other_loads] >= $limit} {
          continue
        }
        lassign [inst_center $other_driver] other_x other_y
        set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $other
          set best_distance $distance
        }
      }
      if {$best eq ""} {
        error "fanout tree $prefix: no leaf has room for [[$iterm getInst] getName]"
      }
      $iterm disconnect
      $iterm connect $best
      dict set leaves $best [list [lindex [dict get $leaves $best] 0] [concat [lindex [dict get $leaves $best] 1] [list $iterm]]]
      incr moved
    }
    dict set leaves $net [list $driver [lrange [lmap item $ranked {lindex $item 0}] $excess end]]
  }
  puts "fanout tree $prefix: $moved loads moved to leaves with room"
  return $moved
}
