proc is_register {master} {
  return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}]
}

proc input_iterm {iterm} {
  return [expr {[[$iterm getMTerm] getIoType] eq "INPUT"}]
}

# The tree builder may leave a clock of ten registers or fewer on its port net, which sign-off
# counts as no tree, so such a port gets one buffer.
proc buffer_bare_clock_ports {buffer} {
  set count 0
  foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
      set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
      set net [$bterm getNet]
      set registers 0
      foreach iterm [$net getITerms] {
        if {[input_iterm $iterm] && [is_register [[$iterm getInst] getMaster]]} {
          incr registers
        }
      }
      if {$registers > 1} {
        insert_buffer -net [get_nets [$net getName]] -buffer_cell $buffer -buffer_name [get_name $clock]_root
        incr count
      }
    }
  }
  puts "clocks: $count clock ports given a buffer"
}

proc clock_gap {clock reference scene} {
  estimate_parasitics -placement
  return [expr {[mean_clock_arrival $reference $scene] - [mean_clock_arrival $clock $scene]}]
}

# Delays a clock at its root until its registers' mean arrival at the slow corner is within half a
# buffer of another clock's, so that paths between the two need little hold repair.
proc balance_clock {clock reference buffer scene} {
  global level_dir
  set channel [open $level_dir/clock_balance.rpt w]
  set port [lindex [get_property [get_clocks $clock] sources] 0]
  set root [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
  set gap [clock_gap $clock $reference $scene]
  set step 10.0
  puts $channel [format "as built: %s %.1f ps before %s at %s" $clock $gap $reference $scene]
  for {set added 1} {$added <= 16 && $gap > $step / 2} {incr added} {
    insert_buffer -net [get_nets [$root getName]] -buffer_cell $buffer -buffer_name ${clock}_delay
    set before $gap
    set gap [clock_gap $clock $reference $scene]
    set step [expr {max($before - $gap, 1.0)}]
    puts $channel [format "%d buffers: %s %.1f ps before %s" $added $clock $gap $reference]
  }
  close $channel
}

# the tree's own stage estimates from the placement, later stages from the global routes
set clock_estimate -placement

proc block_gap {inst pin_name clock scene} {
  global clock_estimate
  if {$clock_estimate ne ""} {
    estimate_parasitics $clock_estimate
  }
  set pin [get_pins "[$inst getName]/$pin_name"]
  set inside [view_insertion [block_view $inst $scene] $pin_name]
  return [expr {[mean_clock_arrival $clock $scene] - [pin_clock_arrival $pin $clock $scene] - $inside}]
}

# the gap of larger size over the corners, its sign kept
proc worst_block_gap {inst pin_name clock scenes} {
  set worst 0.0
  foreach scene $scenes {
    set gap [block_gap $inst $pin_name $clock $scene]
    if {abs($gap) > abs($worst)} {
      set worst $gap
    }
  }
  return $worst
}

proc best_block_cell {buffer cells inst pin_name clock scenes} {
  set best_cell ""
  set best_gap ""
  foreach cell $cells {
    replace_cell $buffer $cell
    set trial [worst_block_gap $inst $pin_name $clock $scenes]
    if {$best_gap eq "" || abs($trial) < abs($best_gap)} {
      set best_cell $cell
      set best_gap $trial
    }
  }
  replace_cell $buffer $best_cell
  return [list $best_cell $best_gap]
}

# The tree builder balances the top's registers against the latest register inside each block, by
# its view, so their mean arrival comes later than the blocks' own. Buffers in front of each block's
# clock pin bring the block's mean register arrival level with the top's at every corner given.
# The buffer already at the pin first takes the size that leaves the smallest gap, and a new one
# stays only if it makes the gap smaller. With the tree's three sizes alone the gaps stayed at up
# to 15 ps at FF after routing (run 15).
proc balance_blocks {clock pin_name cells scenes report} {
  set channel [open $report w]
  foreach inst [block_instances pec_*] {
    set name [$inst getName]
    set gap [worst_block_gap $inst $pin_name $clock $scenes]
    puts $channel [format "%s as found: inside registers %.1f ps before the top's" $name $gap]
    foreach iterm [[[$inst findITerm $pin_name] getNet] getITerms] {
      set driver_inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match ${name}_clock_delay* [$driver_inst getName]]} {
        lassign [best_block_cell [$driver_inst getName] $cells $inst $pin_name $clock $scenes] cell gap
        puts $channel [format "%s the buffer at the pin as %s: %.1f ps before" $name $cell $gap]
      }
    }
    for {set added 1} {$added <= 8 && $gap > 0} {incr added} {
      set buffer [get_full_name [insert_buffer -load_pins [get_pins $name/$pin_name] \
        -buffer_cell [lindex $cells 0] -buffer_name ${name}_clock_delay]]
      lassign [best_block_cell $buffer $cells $inst $pin_name $clock $scenes] cell trial
      if {abs($trial) >= abs($gap)} {
        remove_buffers [get_cells $buffer]
        puts $channel [format "%s: no buffer size brings it nearer" $name]
        break
      }
      set gap $trial
      puts $channel [format "%s %d buffers added, the last %s: %.1f ps before" $name $added $cell $gap]
    }
  }
  close $channel
}

# Over the partitions only M7 is free, and it runs upright, so a clock wire between the channels
# on either side of a partition goes round it. The tree builder prices such wires as straight, and
# a gate whose registers stood in both channels came out 70 ps late once routed (run 15). Each
# clock gate whose registers lie in more than one region around the named block therefore gets a
# copy for every region but its largest, at the middle of that region's registers.
proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc block_region {x y box} {
  lassign $box left bottom right top
  if {$x < $left} {
    return left
  } elseif {$x > $right} {
    return right
  } elseif {$y < $bottom} {
    return below
  }
  return above
}

proc split_clock_gates {gate_pattern block_name} {
  set block [ord::get_db_block]
  set box [[$block findInst $block_name] getBBox]
  set box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set copies 0
  foreach gate [$block getInsts] {
    if {![string match $gate_pattern [[$gate getMaster] getName]]} {
      continue
    }
    set out [output_pin $gate]
    set groups [dict create]
    foreach iterm [[$out getNet] getITerms] {
      if {[input_iterm $iterm]} {
        lassign [iterm_center $iterm] x y
        dict lappend groups [block_region $x $y $box] $iterm
      }
    }
    if {[dict size $groups] < 2} {
      continue
    }
    set largest ""
    dict for {region sinks} $groups {
      if {$largest eq "" || [llength $sinks] > [llength [dict get $groups $largest]]} {
        set largest $region
      }
    }
    dict for {region sinks} $groups {
      if {$region eq $largest} {
        continue
      }
      set name "[$gate getName]_$region"
      set copy [odb::dbInst_create $block [$gate getMaster] $name]
      foreach iterm [$gate getITerms] {
        if {[input_iterm $iterm] && [$iterm getNet] ne "NULL"} {
          [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      set net [odb::dbNet_create $block "${name}_gclk"]
      [$copy findITerm [[$out getMTerm] getName]] connect $net
      set sum_x 0
      set sum_y 0
      foreach sink $sinks {
        lassign [iterm_center $sink] x y
        incr sum_x $x
        incr sum_y $y
        $sink disconnect
        $sink connect $net
      }
      $copy setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
      $copy setPlacementStatus PLACED
      incr copies
      puts [format "clocks: %s copied for its %d registers %s %s" [$gate getName] [llength $sinks] \
        [dict get {left "left of" right "right of" below below above above} $region] $block_name]
    }
  }
  return $copies
}

# After routing, each block's own branch of the tree (the buffers that drive nothing else on the
# way to its clock pin) takes the thresholds that bring the block's registers nearest the top's at
# the worst corner, by the extracted wires. A threshold keeps the footprint and pins, so no wire
# moves. The top's own registers do not change, so their mean arrival is taken once.
proc block_branch {inst pin_name} {
  set branch {}
  set net [[$inst findITerm $pin_name] getNet]
  while {$net ne "NULL" && [llength [$net getITerms]] == 2} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    lappend branch [$driver getName]
    set net [[$driver findITerm A] getNet]
  }
  return $branch
}

proc threshold_variants {name} {
  set variants {}
  if {[regexp {^(.+)_ASAP7_75t_(R|L|SL)$} $name -> base flavour]} {
    foreach other {R L SL} {
      if {[[ord::get_db] findMaster ${base}_ASAP7_75t_$other] ne "NULL"} {
        lappend variants ${base}_ASAP7_75t_$other
      }
    }
  }
  return $variants
}

proc branch_gap {inst pin_name clock scenes own} {
  set worst 0.0
  foreach scene $scenes {
    set pin [get_pins "[$inst getName]/$pin_name"]
    set inside [view_insertion [block_view $inst $scene] $pin_name]
    set gap [expr {[pin_clock_arrival $pin $clock $scene] + $inside - [dict get $own $scene]}]
    if {abs($gap) > abs($worst)} {
      set worst $gap
    }
  }
  return $worst
}

# Each buffer in turn, from the first, keeps the threshold that leaves the smallest gap, which the
# command prefix gives at the worst corner; the last gap is returned.
proc keep_best_thresholds {buffers gap gap_command channel prefix} {
  foreach buffer $buffers {
    set best [get_property [get_cells $buffer] ref_name]
    foreach cell [threshold_variants $best] {
      replace_cell $buffer $cell
      set trial [{*}$gap_command]
      if {abs($trial) < abs($gap) - 0.05} {
        set best $cell
        set gap $trial
      }
    }
    replace_cell $buffer $best
    puts $channel [format "%s%s as %s: %+.1f ps" $prefix $buffer $best $gap]
  }
  return $gap
}

proc balance_block_thresholds {clock pin_name scenes report} {
  set channel [open $report w]
  set own [dict create]
  foreach scene $scenes {
    dict set own $scene [mean_clock_arrival $clock $scene]
  }
  foreach inst [block_instances pec_*] {
    set name [$inst getName]
    set branch [block_branch $inst $pin_name]
    set gap [branch_gap $inst $pin_name $clock $scenes $own]
    puts $channel [format "%s as routed: inside registers %+.1f ps from the top's, branch %s" $name $gap $branch]
    # from the pin back
    keep_best_thresholds $branch $gap [list branch_gap $inst $pin_name $clock $scenes $own] $channel "$name "
  }
  close $channel
}

# a clock's mean register arrival against another's, given for each corner, the larger gap kept
proc clock_gap_worst {clock scenes reference_means} {
  set worst 0.0
  foreach scene $scenes {
    set gap [expr {[mean_clock_arrival $clock $scene] - [dict get $reference_means $scene]}]
    if {abs($gap) > abs($worst)} {
      set worst $gap
    }
  }
  return $worst
}

# After routing, the delay buffers at a clock's root take the thresholds that bring its registers
# nearest another clock's at the worst corner, by the extracted wires.
proc balance_clock_thresholds {clock reference scenes report} {
  set channel [open $report w]
  set own [dict create]
  foreach scene $scenes {
    dict set own $scene [mean_clock_arrival $reference $scene]
  }
  set gap [clock_gap_worst $clock $scenes $own]
  set chain [lsort [lmap inst [[ord::get_db_block] getInsts] {
    if {![string match ${clock}_delay* [$inst getName]]} continue
    $inst getName
  }]]
  puts $channel [format "%s as routed: %+.1f ps from %s at the worst corner, %d delay buffers" $clock $gap $reference [llength $chain]]
  keep_best_thresholds $chain $gap [list clock_gap_worst $clock $scenes $own] $channel ""
  foreach scene $scenes {
    puts $channel [format "%s at %s: %.1f ps, %s %.1f ps" $clock $scene [mean_clock_arrival $clock $scene] $reference [dict get $own $scene]]
  }
  close $channel
}

# A clock gate's enable comes from a gate of its own. Where the enable's driver also feeds loads
# more than reach away, the placer put it between them: on the router's fabric output gate the
# enable ran 64 um up the column and back, into a gate clocked 96 ps before the mean. A copy of
# the driver beside the clock gate takes the enable, and the original keeps the far loads.
proc copy_enable_drivers {reach} {
  set block [ord::get_db_block]
  set limit [um $reach]
  set copied 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set enable [$gate findITerm ENA]
    set net [$enable getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver ""
    set far 0
    set at [inst_center $gate]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {$iterm ne $enable && [distance $at [inst_center [$iterm getInst]]] > $limit} {
        set far 1
      }
    }
    if {$driver eq "" || !$far || [[$driver getMaster] getType] ne "CORE" || [[$driver getMaster] isSequential]
        || [llength [lsearch -all [lmap iterm [$driver getITerms] {$iterm isOutputSignal}] 1]] != 1} {
      continue
    }
    # a driver may serve several gates, the tree builder's copies of one gate among them
    set name "[$driver getName]_enable_copy"
    set suffix 0
    while {[$block findInst "$name$suffix"] ne "NULL" || [$block findNet "$name${suffix}_net"] ne "NULL"} {
      incr suffix
    }
    set name "$name$suffix"
    set copy [odb::dbInst_create $block [$driver getMaster] $name]
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    # a netlist cannot give a net and a cell one name
    set copy_net [odb::dbNet_create $block "${name}_net"]
    [output_pin $copy] connect $copy_net
    $enable disconnect
    $enable connect $copy_net
    $copy setLocation {*}[$gate getLocation]
    $copy setPlacementStatus PLACED
    incr copied
  }
  return $copied
}

# The tree builder gives its non-default rule to the upper levels only. This gives the same rule
# to every clock net still without one: the clock gates' outputs and the leaf nets. Returns the
# count of nets that took it.
proc rule_on_clock_nets {} {
  set block [ord::get_db_block]
  set rule ""
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
      set rule [$net getNonDefaultRule]
      break
    }
  }
  if {$rule eq ""} {
    error "rule_on_clock_nets: no clock net carries a non-default rule"
  }
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] eq "NULL"} {
      $net setNonDefaultRule $rule
      incr count
    }
  }
  return $count
}
