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
    set bands [order_by_location $members [llength $indexes] $strip_height]
    foreach index $indexes band $bands {
      set length [llength $band]
      if {$length > $scan_max_length} {
        puts "scan: chain $index of $domain has $length flops, more than $scan_max_length"
      }
      set previous [port_net "scan_in\[$index\]"]
      set position 0
      foreach inst $band {
        [$inst findITerm SI] connect $previous
        set previous [output_net [$inst findITerm QN] "scan_${index}_$position"]
        incr position
      }
      set out [$block findBTerm "scan_out\[$index\]"]
      set old [$out getNet]
      if {$old ne "NULL"} {
        $out disconnect
        remove_dangling_tie $old
      }
      $out connect $previous
      puts $channel "chain $index $domain $length"
    }
  }
  close $channel
}

proc remove_dangling_tie {net} {
  set iterms [$net getITerms]
  if {[llength [$net getBTerms]] > 0 || [llength $iterms] != 1} {
    return
  }
  set inst [[lindex $iterms 0] getInst]
  if {[string match {TIE*} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

