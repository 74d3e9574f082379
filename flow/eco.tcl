source [file join [file dirname [info script]] common.tcl]
source $flow_dir/scan.tcl

# metal-only change of a routed database: the level's change file rewires spare cells that stand
# in the base revision, and only the nets that it touches are routed again
read_db $::env(ECO_START)
set block [ord::get_db_block]
set_wire_values
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

# the hooks were kept from repair in the base revision, and the change rewires them now
foreach object [concat [$block getNets] [$block getInsts]] {
  foreach pattern $eco_hooks {
    if {[string match $pattern [$object getName]]} {
      $object setDoNotTouch 0
    }
  }
}

set eco_log [open $level_dir/eco.rpt w]
set touched_nets {}
set used_spares {}

# names in the database escape brackets; the change files give them plain
proc plain {name} {
  return [string map {\\ {}} $name]
}

# a register by its RTL name, whatever suffix synthesis gave it
proc find_register {name} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[string first "$name\$" [plain [$inst getName]]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] registers named $name"
  }
  return [lindex $found 0]
}

proc find_net {name} {
  global block
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    return $net
  }
  foreach net [$block getNets] {
    if {[plain [$net getName]] eq $name} {
      return $net
    }
  }
  error "eco: no net $name"
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

# a register's true output: the scan flops give only QN, so the inverter that synthesis put on
# it, or else a spare inverter near the register
proc register_output {name} {
  set register [find_register $name]
  set net [pin_net $register QN]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && [string match INV* [[$inst getMaster] getName]]} {
      return [pin_net $inst Y]
    }
  }
  lassign [inst_center $register] x y
  set inverter [take_spare INVx1_* $x $y]
  set output [new_net "[plain [$net getName]]_true"]
  rewire $inverter A $net
  rewire $inverter Y $output
  return $output
}

proc note_net {net} {
  global touched_nets
  if {[lsearch -exact $touched_nets $net] < 0} {
    lappend touched_nets $net
  }
}

# brackets in a new name are escaped as synthesis escapes them, or the parasitics name the net as
# a bus bit that the netlist does not have
proc new_net {name} {
  global block
  set net [odb::dbNet_create $block [string map {\[ \\\[ \] \\\]} $name]]
  if {$net eq "NULL"} {
    error "eco: net $name exists"
  }
  note_net $net
  return $net
}

proc rewire {inst pin net} {
  global eco_log
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    note_net $old
    $iterm disconnect
  }
  $iterm connect $net
  note_net $net
  puts $eco_log [format "%s/%s: %s -> %s" [plain [$inst getName]] $pin \
    [expr {$old eq "NULL" ? "open" : [plain [$old getName]]}] [plain [$net getName]]]
}

# a spare is free while every input still hangs on a spare tie net
proc spare_free {inst} {
  global used_spares
  if {[lsearch -exact $used_spares $inst] >= 0} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match spare_*_low [$net getName]]} {
      return 0
    }
  }
  return 1
}

# the free spare of a master nearest a point, in database units
proc take_spare {master_pattern x y} {
  global block used_spares eco_log
  set best ""
  set best_distance 1e30
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || ![string match $master_pattern [[$inst getMaster] getName]]} {
      continue
    }
    if {![spare_free $inst]} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {hypot([$box xMin] - $x, [$box yMin] - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no free spare $master_pattern"
  }
  lappend used_spares $best
  # spares stand dont_touch so that repair leaves them alone; the change itself must rewire them
  $best setDoNotTouch 0
  puts $eco_log [format "spare %s (%s), %.1f um from the point" [$best getName] [[$best getMaster] getName] \
    [to_um $best_distance]]
  return $best
}

# the chain report follows the base revision's; a change that puts a flop into a chain says so
set chain_lengths [dict create]
set chain_report [open [file join [file dirname $::env(ECO_START)] scan_chains.rpt]]
foreach line [split [string trim [read $chain_report]] "\n"] {
  lassign $line word chain clock length
  dict set chain_lengths $chain [list $clock $length]
}
close $chain_report

# the scan_in port whose chain reaches a scan input, back through flops and buffers
proc chain_of {iterm} {
  for {set steps 0} {$steps < 100000} {incr steps} {
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
        return $chain
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[[$candidate getMTerm] getIoType] eq "OUTPUT"} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      error "eco: the chain through [$net getName] has no driver"
    }
    if {[string match SDF* [[$driver getMaster] getName]]} {
      set iterm [$driver findITerm SI]
    } else {
      set iterm [$driver findITerm A]
    }
    if {$iterm eq "NULL"} {
      error "eco: the chain runs through [$driver getName], neither a scan flop nor a buffer"
    }
  }
  error "eco: no scan_in port behind a scan input"
}

proc lengthen_chain {chain} {
  global chain_lengths eco_log
  lassign [dict get $chain_lengths $chain] clock length
  dict set chain_lengths $chain [list $clock [expr {$length + 1}]]
  puts $eco_log "scan: chain $chain one flop longer, [expr {$length + 1}] flops"
}

# the level's change
global_route -start_incremental
source $flow_dir/$level.eco.tcl

set chain_report [open $level_dir/scan_chains.rpt w]
dict for {chain entry} $chain_lengths {
  puts $chain_report "chain $chain [lindex $entry 0] [lindex $entry 1]"
}
close $chain_report

foreach inst $used_spares {
  $inst setDoNotTouch 1
}

# only the touched nets lose their wires
foreach net $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts $eco_log "nets routed again: [llength $touched_nets]"
foreach net $touched_nets {
  puts $eco_log "  [plain [$net getName]]"
}
close $eco_log

global_route -end_incremental
detailed_route -output_drc $level_dir/route_detail.drc.rpt -droute_end_iter 64 \
  -droute_time_limit $route_time_limit -verbose 1
set violations [detailed_route_num_drvs]
puts "eco: $violations violations left by the router"
set channel [open $level_dir/route_detail.metrics w]
puts $channel "router_violations $violations"
close $channel
save_stage route_detail
