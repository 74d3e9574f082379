source [file join [file dirname [info script]] common.tcl]
source $flow_dir/reports.tcl
source $flow_dir/clocks.tcl

# Setup misses that only the extracted wires show are mended by threshold alone: a cell keeps its
# footprint and pins, so no wire moves. Repair's own threshold swaps left a clock gate's enable at
# +0.9 ps, passing over the gate itself. The final stage applies the list on the routed database,
# because extraction here leaves the database without the router's patches.
read_db $level_dir/route_detail.odb

read_extracted_parasitics $level_dir/route_eco.spef
set clock_tree_built 1
read_constraints $level_dir/constraints.rpt
set_propagated_clock [all_clocks]

# one step faster in threshold, RVT to LVT to SLVT, the footprint kept
proc faster_cell {name} {
  if {[regexp {^(.+)_ASAP7_75t_(R|L)$} $name -> base flavour]} {
    set faster ${base}_ASAP7_75t_[dict get {R L L SL} $flavour]
    if {[[ord::get_db] findMaster $faster] ne "NULL"} {
      return $faster
    }
  }
  return ""
}

proc endpoint_slack {pin} {
  set path [lindex [find_timing_paths -path_delay max -to $pin] 0]
  if {$path eq ""} {
    return 1e9
  }
  return [get_property $path slack]
}

# the cells of a path with the delay of their arc, the largest first
proc path_cells_by_delay {path} {
  set cells {}
  set previous 0.0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set cell_name [file dirname [get_full_name $pin]]
    if {$cell_name ne "." && [get_property $pin direction] eq "output"} {
      lappend cells [list $cell_name [expr {$arrival - $previous}]]
    }
    set previous $arrival
  }
  return [lsort -real -decreasing -index 1 $cells]
}

# On each path under the margin, the cells with the longest arcs go one threshold faster first, and
# a swap stays only if the path's endpoint gains by it. The path stops taking swaps once it meets
# the margin.
proc swap_by_gain {margin} {
  for {set round 0} {$round < 3} {incr round} {
    set changed 0
    foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 200 -endpoint_path_count 1] {
      set endpoint [get_property $path endpoint]
      set slack [endpoint_slack $endpoint]
      foreach candidate [path_cells_by_delay $path] {
        if {$slack >= $margin} {
          break
        }
        set cell_name [lindex $candidate 0]
        set from [get_property [get_cells $cell_name] ref_name]
        set faster [faster_cell $from]
        if {$faster eq ""} {
          continue
        }
        replace_cell $cell_name $faster
        set trial [endpoint_slack $endpoint]
        if {$trial > $slack + 0.1} {
          set slack $trial
          incr changed
        } else {
          replace_cell $cell_name $from
        }
      }
    }
    puts "route_eco: round $round kept $changed threshold swaps"
    if {$changed == 0} {
      break
    }
  }
}

set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
if {[info exists route_block_balance] && $route_block_balance} {
  if {[llength [block_instances pec_*]] > 0} {
    set clock_estimate ""
    report_block_clocks $level_dir/route_eco.blocks.before.rpt core_clk core_clk
    balance_block_thresholds core_clk core_clk [scene_names] $level_dir/route_eco.block_balance.rpt
    report_block_clocks $level_dir/route_eco.blocks.rpt core_clk core_clk
  }
  if {[llength $clock_balance] > 0} {
    balance_clock_thresholds {*}$clock_balance [scene_names] $level_dir/route_eco.clock_balance.rpt
  }
}

# the nets that carry a clock: driven by a pin that a clock reaches, or by a clock's source port
proc clock_net_names {} {
  set sources [dict create]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set sources [get_full_name $source] 1
    }
  }
  set names [dict create]
  foreach net [get_nets *] {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] == 1} {
      set clock [expr {[llength [get_property [lindex $drivers 0] clocks]] > 0}]
    } else {
      set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
      set clock [expr {[llength $ports] == 1 && [dict exists $sources [get_full_name [lindex $ports 0]]]}]
    }
    if {$clock} {
      dict set names [get_full_name $net] 1
    }
  }
  return $names
}

# a copy of the SPEF's header, name map and ports, with the sections of the named nets alone
# (names compared without the SPEF's escapes, as the timer gives them); returns the nets written
proc write_net_spef {source target names} {
  set input [open $source]
  set output [open $target w]
  set map [dict create]
  set mapping 0
  set in_nets 0
  set keep 0
  set written 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\*D_NET\s+(\S+)} $line -> name]} {
      set in_nets 1
      if {[dict exists $map $name]} {
        set name [dict get $map $name]
      }
      set keep [dict exists $names [regsub -all {\\(.)} $name {\1}]]
      incr written $keep
    } elseif {!$in_nets} {
      if {$line eq "*NAME_MAP"} {
        set mapping 1
      } elseif {[regexp {^\*[A-Z]} $line]} {
        set mapping 0
      } elseif {$mapping && [regexp {^(\*\d+)\s+(\S+)$} $line -> index name]} {
        dict set map $index $name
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

# Swaps may be judged at the crosstalk bound as make crosstalk gives its verdict: the extracted
# coupling of the data nets scaled for each corner, and the clock nets' sections read again at the
# nominal factor 1, so that the drivers of coupled data nets get the faster thresholds.
if {[info exists route_eco_coupling]} {
  foreach corner $corners {
    read_spef -corner $corner -coupling_reduction_factor [dict get $route_eco_coupling $corner] \
      $level_dir/route_eco.spef
  }
  set clock_nets [clock_net_names]
  set written [write_net_spef $level_dir/route_eco.spef $level_dir/route_eco.clock.spef $clock_nets]
  if {$written == 0 || $written != [dict size $clock_nets]} {
    error "route_eco: [dict size $clock_nets] clock nets, $written of them in $level_dir/route_eco.spef"
  }
  foreach corner $corners {
    read_spef -corner $corner -coupling_reduction_factor 1 $level_dir/route_eco.clock.spef
  }
  puts "route_eco: $written clock nets read at the nominal coupling, the data nets at the bound"
}

report_worst_slack -max
if {[info exists route_eco_rule] && $route_eco_rule eq "gain"} {
  swap_by_gain $route_eco_setup_margin
} else {
  # every cell of a path under the margin, the endpoint's register or clock gate too, goes one step
  # faster in each round
  for {set round 0} {$round < 3} {incr round} {
    set paths [find_timing_paths -path_delay max -slack_max $route_eco_setup_margin -group_path_count 200 -endpoint_path_count 1]
    set changed 0
    set seen [dict create]
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin_name [get_full_name [get_property $point pin]]
        set cell_name [file dirname $pin_name]
        if {$cell_name eq "." || [dict exists $seen $cell_name]} {
          continue
        }
        dict set seen $cell_name 1
        set faster [faster_cell [get_property [get_cells $cell_name] ref_name]]
        if {$faster ne ""} {
          replace_cell $cell_name $faster
          incr changed
        }
      }
    }
    if {$changed == 0} {
      break
    }
  }
}
report_worst_slack -max
report_worst_slack -min

set channel [open $level_dir/route_eco.swaps w]
set swaps 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $masters [$inst getName]] && [dict get $masters [$inst getName]] ne $master} {
    puts $channel [list [$inst getName] [dict get $masters [$inst getName]] $master]
    incr swaps
  }
}
close $channel
puts "route_eco: $swaps cells change threshold"
