set spare_masters {
  SDFHx1_ASAP7_75t_L
  NAND2x1_ASAP7_75t_L
  NOR2x1_ASAP7_75t_L
  AOI22x1_ASAP7_75t_L
  OAI22x1_ASAP7_75t_L
  AO22x1_ASAP7_75t_L
  XOR2x1_ASAP7_75t_L
  INVx1_ASAP7_75t_L
  INVx1_ASAP7_75t_L
  BUFx2_ASAP7_75t_L
}
set spare_tie TIELOx1_ASAP7_75t_L

proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  return [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
}

proc inside_any {x y boxes} {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return 1
    }
  }
  return 0
}

proc grid_points {x1 y1 x2 y2 pitch blocked} {
  set points {}
  for {set y [expr {$y1 + $pitch / 2}]} {$y < $y2} {set y [expr {$y + $pitch}]} {
    for {set x [expr {$x1 + $pitch / 2}]} {$x < $x2} {set x [expr {$x + $pitch}]} {
      if {![inside_any $x $y $blocked]} {
        lappend points [list $x $y]
      }
    }
  }
  return $points
}

# box around the middle 80% of the matching cells, in microns; net:PATTERN takes the cells on those nets
proc field_box {pattern} {
  set members {}
  if {[string match net:* $pattern]} {
    set net_pattern [string range $pattern 4 end]
    foreach net [[ord::get_db_block] getNets] {
      if {[string match $net_pattern [$net getName]]} {
        foreach iterm [$net getITerms] {
          lappend members [$iterm getInst]
        }
      }
    }
  } else {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match $pattern [$inst getName]]} {
        lappend members $inst
      }
    }
  }
  set xs {}
  set ys {}
  foreach inst [lsort -unique $members] {
    if {![[$inst getMaster] isBlock]} {
      lassign [inst_center $inst] x y
      lappend xs [to_um $x]
      lappend ys [to_um $y]
    }
  }
  set count [llength $xs]
  if {$count < 2} {
    return {}
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set low [expr {$count / 10}]
  set high [expr {$count - 1 - $count / 10}]
  return [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
}

proc place_spare_group {index x y} {
  global spare_masters spare_tie spare_clock
  set block [ord::get_db_block]
  set db [ord::get_db]
  set row_height 0.27
  set y [snap_down $y $row_height]
  set x [snap_down $x 0.054]

  set tie [odb::dbInst_create $block [$db findMaster $spare_tie] "spare_${index}_tie"]
  $tie setLocation [um $x] [um $y]
  $tie setPlacementStatus PLACED
  set tie_net [odb::dbNet_create $block "spare_${index}_low"]
  [$tie findITerm L] connect $tie_net
  set x [expr {$x + [to_um [[$tie getMaster] getWidth]]}]

  set clock [port_net $spare_clock]
  set kept [list "spare_${index}_tie"]
  set position 0
  foreach master_name $spare_masters {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master "spare_${index}_$position"]
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus PLACED
    set x [expr {$x + [to_um [$master getWidth]]}]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      if {[$mterm getSigType] eq "CLOCK"} {
        $iterm connect $clock
      } else {
        $iterm connect $tie_net
      }
    }
    # the tree builder stops on a dont_touch flop, so only the gates are kept
    if {![$master isSequential]} {
      lappend kept [$inst getName]
    }
    incr position
  }
  set_dont_touch [get_cells $kept]
}

proc insert_spare_cells {} {
  global spare_masters spare_area_fraction spare_reach spare_fields spare_tie level_dir macro_halo
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set x1 [to_um [$core xMin]]
  set y1 [to_um [$core yMin]]
  set x2 [to_um [$core xMax]]
  set y2 [to_um [$core yMax]]

  set blocked {}
  foreach inst [block_instances *] {
    set box [$inst getBBox]
    lappend blocked [list [expr {[to_um [$box xMin]] - $macro_halo}] [expr {[to_um [$box yMin]] - $macro_halo}] \
      [expr {[to_um [$box xMax]] + $macro_halo}] [expr {[to_um [$box yMax]] + $macro_halo}]]
  }

  set group_area [master_area $spare_tie]
  foreach name $spare_masters {
    set group_area [expr {$group_area + [master_area $name]}]
  }
  set cell_area [standard_cell_area 0]
  set needed [expr {int(ceil($spare_area_fraction * $cell_area / $group_area))}]

  # a square grid of pitch p leaves no point further than p / sqrt(2) from a group
  set free_area [expr {($x2 - $x1) * ($y2 - $y1)}]
  foreach box $blocked {
    lassign $box bx1 by1 bx2 by2
    set free_area [expr {$free_area - ($bx2 - $bx1) * ($by2 - $by1)}]
  }
  set pitch [expr {min(0.85 * sqrt(2.0) * $spare_reach, sqrt($free_area / $needed))}]
  set points [grid_points $x1 $y1 $x2 $y2 $pitch $blocked]
  while {[llength $points] < $needed} {
    set pitch [expr {$pitch * 0.9}]
    set points [grid_points $x1 $y1 $x2 $y2 $pitch $blocked]
  }

  set field_count 0
  set field_lines {}
  foreach field $spare_fields {
    lassign $field pattern factor
    set box [field_box $pattern]
    if {$box eq ""} {
      puts "spares: no cells match $pattern"
      continue
    }
    lassign $box fx1 fy1 fx2 fy2
    set dense [grid_points $fx1 $fy1 $fx2 $fy2 [expr {$pitch * $factor}] $blocked]
    if {[llength $dense] == 0} {
      set dense [list [list [expr {($fx1 + $fx2) / 2}] [expr {($fy1 + $fy2) / 2}]]]
    }
    incr field_count [llength $dense]
    lappend field_lines "field $pattern: [llength $dense] groups"
    lappend points {*}$dense
  }

  # flops that the grid leaves out of reach, in channels between blocks, get a group of their own
  set covered_reach [expr {0.85 * $spare_reach}]
  set extra 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    lassign [inst_center $inst] fx fy
    set fx [to_um $fx]
    set fy [to_um $fy]
    set near 0
    foreach point $points {
      lassign $point x y
      if {hypot($fx - $x, $fy - $y) <= $covered_reach} {
        set near 1
        break
      }
    }
    if {!$near} {
      lappend points [list $fx $fy]
      incr extra
    }
  }
  if {$extra > 0} {
    incr field_count $extra
    lappend field_lines "flops out of the grid's reach: $extra groups"
  }

  set index 0
  foreach point $points {
    lassign $point x y
    place_spare_group $index $x $y
    incr index
  }
  global_connect

  set spare_area [expr {$index * $group_area}]
  set channel [open $level_dir/spares.rpt w]
  puts $channel [format "groups %d (grid %d, fields %d), pitch %.2f um" $index [expr {$index - $field_count}] $field_count $pitch]
  puts $channel [format "area %.1f um2 against %.1f um2 of cells, %.2f%%" $spare_area $cell_area [expr {100.0 * $spare_area / $cell_area}]]
  foreach line $field_lines {
    puts $channel $line
  }
  close $channel
  puts "spares: $index groups, pitch [format %.2f $pitch] um"
}

# the spare groups' first cells and the level's flops (no spare, block or clock gate), each as its
# centre, and the next free group number
proc spare_groups_and_flops {} {
  set groups {}
  set flops {}
  set index 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[regexp {^spare_(\d+)_0$} $name -> number]} {
      lappend groups [inst_center $inst]
      set index [expr {max($index, $number + 1)}]
    } elseif {![string match spare_* $name] && [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] \
        && ![string match ICG* [[$inst getMaster] getName]]} {
      lappend flops [inst_center $inst]
    }
  }
  return [list $groups $flops $index]
}

# Legalization and repair can carry a flop out of its group's reach after insertion, so each
# such flop gets a group beside it and the placement is legalized again.
proc cover_far_flops {} {
  global spare_reach
  lassign [spare_groups_and_flops] groups flops index
  set added 0
  foreach flop $flops {
    lassign $flop fx fy
    set fx [to_um $fx]
    set fy [to_um $fy]
    set near 0
    foreach group $groups {
      lassign $group gx gy
      if {hypot($fx - [to_um $gx], $fy - [to_um $gy]) <= $spare_reach} {
        set near 1
        break
      }
    }
    if {!$near} {
      place_spare_group $index $fx $fy
      lappend groups [list [um $fx] [um $fy]]
      incr index
      incr added
    }
  }
  if {$added > 0} {
    global_connect
    detailed_placement
    puts "spares: $added groups beside flops out of reach after legalization"
  }
  return $added
}

# after legalization: the furthest flop from any spare group
proc spare_reach_report {} {
  global level_dir
  lassign [spare_groups_and_flops] groups flops
  set worst 0.0
  foreach flop $flops {
    lassign $flop fx fy
    set nearest 1e30
    foreach group $groups {
      lassign $group gx gy
      set distance [expr {hypot($fx - $gx, $fy - $gy)}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    set worst [expr {max($worst, $nearest)}]
  }
  set channel [open $level_dir/spares.rpt a]
  puts $channel [format "furthest flop from a group %.2f um" [to_um $worst]]
  close $channel
}
