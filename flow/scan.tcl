proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# ASAP7 has no scan flop with Q: SDFH gives QN like the DFFHQN it replaces, so every hop of a chain inverts
proc swap_scan_flops {} {
  global level_dir
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [port_net scan_en]
  set swapped 0
  set left {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_master_name [$master getName]]
    if {$twin eq ""} {
      if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        lappend left "[$inst getName] [$master getName]"
      }
      continue
    }
    set name [$inst getName]
    set connections {}
    foreach pin {D CLK QN} {
      lappend connections $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach {pin net} $connections {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
  }
  set channel [open $level_dir/scan_swap.rpt w]
  puts $channel "swapped $swapped"
  puts $channel "without a scan twin [llength $left]"
  foreach line $left {
    puts $channel "  $line"
  }
  close $channel
  puts "scan: $swapped flops swapped, [llength $left] sequential cells without a twin"
}

proc is_scan_flop {inst} {
  return [regexp {^SDF[HL]x} [[$inst getMaster] getName]]
}

# follows a clock pin back through buffers, inverters and clock gates to its port
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each chain begins and ends at the register nearest its own ports, so that scan_in and scan_out,
# which sign-off times at speed in the functional mode, keep short wires.
proc nearest_to_port {insts name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  set at [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set best ""
  set best_distance 1e30
  foreach inst $insts {
    set hop [distance $at [inst_center $inst]]
    if {$hop < $best_distance} {
      set best $inst
      set best_distance $hop
    }
  }
  return $best
}

# bands of equal flop count from the bottom up, each walked in strips that turn at the edges
proc order_by_location {insts chains strip_height} {
  set points {}
  foreach inst $insts {
    lassign [inst_center $inst] x y
    lappend points [list $inst $x $y]
  }
  set points [lsort -integer -index 2 $points]
  set total [llength $points]
  set bands {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set band [lrange $points $first $last]
    set bottom [lindex $band 0 2]
    set keyed {}
    foreach point $band {
      lassign $point inst x y
      set strip [expr {($y - $bottom) / $strip_height}]
      set along [expr {$strip % 2 == 0 ? $x : -$x}]
      lappend keyed [list $inst $strip $along]
    }
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    lappend bands [lmap item $keyed {lindex $item 0}]
  }
  return $bands
}

proc stitch_scan_chains {} {
  global scan_domains scan_max_length level_dir
  set block [ord::get_db_block]
  set flops [dict create]
  foreach domain [dict keys $scan_domains] {
    dict set flops $domain {}
  }
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
      continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $flops $root]} {
      error "scan flop [$inst getName] is clocked from '$root', which has no chains"
    }
    dict lappend flops $root $inst
  }

  set channel [open $level_dir/scan_chains.rpt w]
  set strip_height [um 4.32]
  foreach {domain indexes} $scan_domains {
    set members [dict get $flops $domain]
    set ends [dict create]
    foreach index $indexes {
      set first [nearest_to_port $members "scan_in\[$index\]"]
      set members [lsearch -all -inline -not -exact $members $first]
      set last [nearest_to_port $members "scan_out\[$index\]"]
      set members [lsearch -all -inline -not -exact $members $last]
      dict set ends $index [list $first $last]
    }
    set bands [order_by_location $members [llength $indexes] $strip_height]
    foreach index $indexes band $bands {
      lassign [dict get $ends $index] first last
      set band [concat [list $first] $band [list $last]]
      set length [llength $band]
      if {$length > $scan_max_length} {
        puts "scan: chain $index of $domain has $length flops, more than $scan_max_length"
      }
      set previous ""
      set position 0
      foreach inst $band {
        if {$previous eq ""} {
          dict set ::scan_port_starts $index [$inst findITerm SI]
        } else {
          [$inst findITerm SI] connect $previous
        }
        set previous [output_net [$inst findITerm QN] "scan_${index}_$position"]
        incr position
      }
      set out [$block findBTerm "scan_out\[$index\]"]
      set old [$out getNet]
      if {$old ne "NULL"} {
        $out disconnect
        remove_dangling_tie $old
      }
      dict set ::scan_port_ends $index $previous
      puts $channel "chain $index $domain $length"
    }
  }
  close $channel
}

# The chains meet their ports only after the timing-driven pass. Joined before it, the pins at
# the bottom edge pulled a chain's first and last registers out of their logic, one of them 100 um.
proc connect_scan_ports {} {
  set block [ord::get_db_block]
  dict for {index pin} $::scan_port_starts {
    $pin connect [port_net "scan_in\[$index\]"]
  }
  dict for {index net} $::scan_port_ends {
    [$block findBTerm "scan_out\[$index\]"] connect $net
  }
}

# The tie that held a scan output low goes once the port has left its net, with any buffer that
# synthesis put between them. Left in place, such a buffer drove a net named like the port, which
# the written netlist then read as a second driver of the port.
proc remove_dangling_tie {net} {
  set iterms [$net getITerms]
  if {[llength [$net getBTerms]] > 0 || [llength $iterms] != 1 || ![[lindex $iterms 0] isOutputSignal]} {
    return
  }
  set inst [[lindex $iterms 0] getInst]
  set master [[$inst getMaster] getName]
  if {[string match {TIE*} $master]} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  } elseif {[string match {BUF*} $master]} {
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    if {$input ne "NULL"} {
      remove_dangling_tie $input
    }
  }
}

# restitching after the tree
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

# the scan inputs and scan_out ports that a net reaches through buffers and inverters, each with
# the load on the net itself through which it is reached
proc chain_successors {net} {
  set found {}
  set front [list [list $net ""]]
  while {[llength $front] > 0} {
    set front [lassign $front item]
    lassign $item current entry
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list $bterm [expr {$entry eq "" ? $bterm : $entry}]]
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set through [expr {$entry eq "" ? $iterm : $entry}]
      if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list $iterm $through]
      } elseif {[is_repeater $inst]} {
        set out [[output_pin $inst] getNet]
        if {$out ne "NULL"} {
          lappend front [list $out $through]
        }
      }
    }
  }
  return $found
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

# a chain from its scan_in port to its scan_out port: the net on its first scan input, its flops
# in order, and the load on the last flop's output that leads to scan_out
proc trace_chain {index} {
  set net [port_net "scan_in\[$index\]"]
  set head ""
  set flops {}
  set tail ""
  while {$tail eq ""} {
    set next [chain_successors $net]
    if {[llength $next] != 1} {
      error "scan: chain $index branches or ends after [llength $flops] flops ([llength $next] successors)"
    }
    lassign [lindex $next 0] target entry
    if {[$target getTypeName] eq "dbBTerm"} {
      if {[$target getName] ne "scan_out\[$index\]"} {
        error "scan: chain $index ends at [$target getName]"
      }
      set tail $entry
    } else {
      if {$head eq ""} {
        set head [$target getNet]
      }
      set inst [$target getInst]
      if {[llength $flops] > 100000} {
        error "scan: chain $index runs in a loop"
      }
      lappend flops $inst
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        error "scan: chain $index stops at [$inst getName], whose output is open"
      }
    }
  }
  return [list $head $flops $tail]
}

# early and late arrival of a clock's rising edge at a pin
proc clock_window {pin clock scene} {
  with_output_to_variable text {
    report_arrival -scene $scene -digits 3 $pin
  }
  if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    error "scan: no arrival of $clock at [get_full_name $pin] in $scene"
  }
  return [list $early $late]
}

# the cells of the clock network above a register, the nearest first
proc clock_ancestors {inst} {
  set ancestors {}
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set cell [$driver getInst]
    lappend ancestors $cell
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} {
      set input [$cell findITerm A]
    }
    if {$input eq "NULL" || [llength $ancestors] > 64} {
      break
    }
    set net [$input getNet]
  }
  return $ancestors
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The order walks the registers of one clock net after another, nearest neighbour first, and
# picks the next net by the length of the hop plus a price for each ps by which its first
# register's clock comes later than the last one's. That lateness is the capture register's late
# arrival less the launch register's early one and less the pessimism that the two share above
# their common clock cell, as the timer removes it.
proc order_by_clock_tree {flops clock scene weight exit_slack} {
  set place [dict create]
  set slack [dict create]
  set early [dict create]
  set late [dict create]
  set lineage [dict create]
  set credit [dict create]
  set groups [dict create]
  foreach inst $flops {
    set name [$inst getName]
    dict set place $name [inst_center $inst]
    set output_slack [get_property [get_pins "$name/QN"] slack_max]
    dict set slack $name [expr {$output_slack eq "INF" ? 1e9 : $output_slack}]
    set pin [get_pins "$name/CLK"]
    lassign [clock_window $pin $clock $scene] first last
    dict set early $name $first
    dict set late $name $last
    set ancestors [clock_ancestors $inst]
    dict set lineage $name [lmap cell $ancestors {$cell getName}]
    foreach cell $ancestors {
      set cell_name [$cell getName]
      if {![dict exists $credit $cell_name]} {
        set out [output_pin $cell]
        set pin [get_pins "$cell_name/[[$out getMTerm] getName]"]
        lassign [clock_window $pin $clock $scene] first last
        dict set credit $cell_name [expr {$last - $first}]
      }
    }
    dict lappend groups [lindex [dict get $lineage $name] 0] $name
  }

  # start at the net whose registers see the clock latest
  set remaining [lsort [dict keys $groups]]
  set start ""
  set latest -1e30
  foreach group $remaining {
    set values [lmap name [dict get $groups $group] {dict get $late $name}]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    if {$mean > $latest} {
      set latest $mean
      set start $group
    }
  }

  set order {}
  set group $start
  set entry ""
  while {1} {
    set remaining [lsearch -all -inline -not -exact $remaining $group]
    foreach name [nearest_walk [dict get $groups $group] $place $entry $slack $exit_slack] {
      lappend order $name
    }
    if {[llength $remaining] == 0} {
      break
    }
    set last [lindex $order end]
    set from [dict get $place $last]
    set shared [dict create]
    foreach cell [dict get $lineage $last] {
      dict set shared $cell 1
    }
    set best_cost 1e30
    foreach candidate $remaining {
      set first ""
      set first_distance 1e30
      foreach name [dict get $groups $candidate] {
        set hop [distance $from [dict get $place $name]]
        if {$hop < $first_distance} {
          set first $name
          set first_distance $hop
        }
      }
      set common 0.0
      foreach cell [dict get $lineage $first] {
        if {[dict exists $shared $cell]} {
          set common [dict get $credit $cell]
          break
        }
      }
      set lateness [expr {[dict get $late $first] - [dict get $early $last] - $common}]
      set cost [expr {[to_um $first_distance] + $weight * max($lateness, 0.0)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set group $candidate
      }
    }
    set entry $from
  }
  return $order
}

# Registers of one clock net from the one nearest the entry point, each to its nearest neighbour.
# The hop to the next net can be long and loads the output that it leaves from, so a walk that
# ends at a register with less than exit_slack of setup slack at its output ends instead at the
# nearest one with that much, or else at the one with the most.
proc nearest_walk {names place entry slack exit_slack} {
  set left [lsort $names]
  set walk {}
  set at $entry
  while {[llength $left] > 0} {
    set best ""
    set best_distance 1e30
    foreach name $left {
      if {$at eq ""} {
        lassign [dict get $place $name] x y
        set key [expr {$y * 1e6 + $x}]
      } else {
        set key [distance $at [dict get $place $name]]
      }
      if {$key < $best_distance} {
        set best $name
        set best_distance $key
      }
    }
    lappend walk $best
    set at [dict get $place $best]
    set left [lsearch -all -inline -not -exact $left $best]
  }

  set last [lindex $walk end]
  if {[dict get $slack $last] >= $exit_slack} {
    return $walk
  }
  set exit $last
  set exit_key ""
  foreach name $walk {
    set margin [dict get $slack $name]
    set key [expr {$margin >= $exit_slack ? -[distance $at [dict get $place $name]] : $margin - 1e12}]
    if {$exit_key eq "" || $key > $exit_key} {
      set exit $name
      set exit_key $key
    }
  }
  set walk [lsearch -all -inline -not -exact $walk $exit]
  lappend walk $exit
  return $walk
}

# buffers and inverters left without loads, back to the flop outputs that fed them
proc remove_unloaded {names} {
  set block [ord::get_db_block]
  set removed 0
  while {[llength $names] > 0} {
    set names [lassign $names name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [load_count $net] > 0} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      continue
    }
    set inst [$driver getInst]
    if {[is_repeater $inst] && ![$inst isDoNotTouch]} {
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
          lappend names [[$iterm getNet] getName]
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    } elseif {[is_scan_flop $inst]} {
      $driver disconnect
      odb::dbNet_destroy $net
    }
  }
  return $removed
}

# Once the tree stands, each clock domain's chains are stitched again in the order of
# order_by_clock_tree, with the same lengths behind the same ports. The first and last flops of
# each chain stay where they are, beside its ports.
proc restitch_scan_chains {scene weight exit_slack} {
  global scan_domains level_dir
  set block [ord::get_db_block]
  set channel [open $level_dir/scan_chains.rpt w]
  set log [open $level_dir/scan_order.rpt w]
  foreach {domain indexes} $scan_domains {
    set clock ""
    foreach candidate [all_clocks] {
      if {$domain in [lmap port [get_property $candidate sources] {get_full_name $port}]} {
        set clock [get_name $candidate]
      }
    }
    if {$clock eq ""} {
      error "scan: no clock on port $domain"
    }

    set chains [dict create]
    set members {}
    foreach index $indexes {
      lassign [trace_chain $index] head flops tail
      dict set chains $index [list $head [llength $flops] [lindex $flops 0] [lindex $flops end]]
      lappend members {*}[lrange $flops 1 end-1]
    }
    set order [order_by_clock_tree $members $clock $scene $weight $exit_slack]

    # take the chains apart at the scan inputs, then join the flops in the new order
    set loose {}
    foreach inst $members {
      set si [$inst findITerm SI]
      lappend loose [[$si getNet] getName]
      $si disconnect
    }
    set first 0
    foreach index $indexes {
      lassign [dict get $chains $index] head length entry last
      set si [$last findITerm SI]
      lappend loose [[$si getNet] getName]
      $si disconnect
      set previous [output_net [$entry findITerm QN] "scan_${index}_entry"]
      set step 0
      foreach name [lrange $order $first [expr {$first + $length - 3}]] {
        set inst [$block findInst $name]
        [$inst findITerm SI] connect $previous
        set previous [output_net [$inst findITerm QN] "scan_${index}_$step"]
        incr step
      }
      [$last findITerm SI] connect $previous
      incr first [expr {$length - 2}]
    }
    set removed [remove_unloaded [lsort -unique $loose]]

    # the new chains must run whole from port to port
    set hops 0.0
    foreach index $indexes {
      lassign [dict get $chains $index] head length entry last
      lassign [trace_chain $index] head flops tail
      if {[llength $flops] != $length || [lindex $flops 0] ne $entry || [lindex $flops end] ne $last} {
        error "scan: chain $index holds [llength $flops] flops after restitching, not $length"
      }
      for {set at 1} {$at < $length} {incr at} {
        set hops [expr {$hops + [distance [inst_center [lindex $flops $at-1]] [inst_center [lindex $flops $at]]]}]
      }
      puts $channel "chain $index $domain $length"
    }
    puts $log [format "%s: %d flops in %d chains in the order of the clock tree, hops %.0f um in all, %d buffers taken off" \
      $domain [expr {[llength $members] + 2 * [llength $indexes]}] [llength $indexes] [to_um $hops] $removed]
  }
  close $log
  close $channel
}
