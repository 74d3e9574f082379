set level $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
set flow_dir $::env(FLOW_DIR)
set platform $::env(PLATFORM_DIR)

# technology, cells and blocks
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lef $::env(BLOCK_LEFS) {
  read_lef $lef
}

# placement is judged at SS alone, the tree and routing at SS and FF, and each view at its own corner
set corners {slow}
if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
  set corners $::env(CORNERS)
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set kit_libs $::env([string toupper $corner]_LIBS)
  set block_libs $::env(BLOCK_LIBS)
  if {$corner ne "slow"} {
    set block_libs $::env(BLOCK_[string toupper $corner]_LIBS)
  }
  foreach lib [concat $kit_libs $block_libs] {
    if {[llength $corners] > 1} {
      read_liberty -corner $corner $lib
    } else {
      read_liberty $lib
    }
  }
}

source $flow_dir/$level.cfg.tcl
if {[info exists ::env(GRADE_CFG)]} {
  source $::env(GRADE_CFG)
}

# no wire longer than this goes without a repeater; 0 sets no limit
if {![info exists max_wire_length]} {
  set max_wire_length 0
}
# a clock gate's enable driver with loads further than this, in um, gets a copy beside the gate
if {![info exists enable_copy_reach]} {
  set enable_copy_reach 20
}

proc um {value} {
  return [expr {round($value * 1000.0)}]
}

proc to_um {value} {
  return [expr {$value / 1000.0}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc block_instances {master_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match $master_pattern [$master getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_inst_names $found]
}

proc compare_inst_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# scan twin of a plain flop, empty for other cells
proc scan_master_name {name} {
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
    return "SDFHx${drive}_ASAP7_75t_$vt"
  }
  if {[regexp {^DFFLQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
    return "SDFLx${drive}_ASAP7_75t_$vt"
  }
  return ""
}

# cell area without taps and macros, flops counted at the size of their scan twins
proc standard_cell_area {{with_scan 1}} {
  set db [ord::get_db]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    if {$with_scan} {
      set twin [scan_master_name [$master getName]]
      if {$twin ne ""} {
        set master [$db findMaster $twin]
      }
    }
    set area [expr {$area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  }
  return $area
}

# a partial blockage over a tap fails the placement check, so the strip is cut around tap columns
proc create_keepout {x1 y1 x2 y2 density} {
  set cuts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match TAPCELL* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set left [to_um [$box xMin]]
    set right [to_um [$box xMax]]
    if {$right > $x1 && $left < $x2 && [to_um [$box yMax]] > $y1 && [to_um [$box yMin]] < $y2} {
      lappend cuts [list $left $right]
    }
  }
  set start $x1
  foreach cut [lsort -real -index 0 [lsort -unique $cuts]] {
    lassign $cut left right
    if {$left - $start > 0.2} {
      create_blockage -region [list $start $y1 $left $y2] -max_density $density
    }
    set start [expr {max($start, $right)}]
  }
  if {$x2 - $start > 0.2} {
    create_blockage -region [list $start $y1 $x2 $y2] -max_density $density
  }
}

# reads the SDC and counts the lines that the timer says matched nothing
proc read_constraints {report} {
  global flow_dir
  with_output_to_variable messages {
    read_sdc $::env(FLOW_SDC)
  }
  puts $messages
  set unmatched {}
  foreach line [split $messages "\n"] {
    if {[regexp {not found|does nothing} $line]} {
      lappend unmatched $line
    }
  }
  set channel [open $report w]
  puts $channel "constraints: $::env(FLOW_SDC)"
  puts $channel "unmatched: [llength $unmatched]"
  foreach line $unmatched {
    puts $channel "  $line"
  }
  close $channel
  return [llength $unmatched]
}

proc load_stage {stage} {
  global level level_dir
  read_db $level_dir/$stage.odb
  read_constraints $level_dir/constraints.rpt
  # settings of the place-and-route tool's own, from its make include
  if {[info exists ::env(PNR_HOOK)] && $::env(PNR_HOOK) ne ""} {
    source $::env(PNR_HOOK)
  }
}

# cells added by scan, spares and repair need their supply pins joined
proc save_stage {stage} {
  global level_dir
  global_connect
  write_db $level_dir/$stage.odb
  write_def $level_dir/$stage.def
}

proc set_wire_values {{coupling ""}} {
  global platform corners coupling_estimate
  source $platform/setRC.tcl

  # Estimates carry the crosstalk bound: the signal layers' capacitance rises at SS and falls at
  # FF by the share of it that neighbours couple, so that repair sizes drivers for the load that
  # switching neighbours present. A caller may give another share, 0 for nominal values.
  if {$coupling eq ""} {
    if {![info exists coupling_estimate]} {
      return
    }
    set coupling $coupling_estimate
  }
  set channel [open $platform/setRC.tcl]
  set text [read $channel]
  close $channel
  foreach {- layer resistance capacitance} [regexp -all -inline \
      {set_layer_rc -layer (M[2-9]) -resistance (\S+) -capacitance (\S+)} $text] {
    foreach corner $corners {
      set factor [dict get {slow 1.0 typical 0.0 fast -1.0} $corner]
      set scaled [expr {$capacitance * (1.0 + $factor * $coupling)}]
      if {[llength $corners] > 1} {
        set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance $scaled
      } else {
        set_layer_rc -layer $layer -resistance $resistance -capacitance $scaled
      }
    }
  }
  if {![regexp {set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $text -> resistance capacitance]} {
    error "no signal wire values in $platform/setRC.tcl"
  }
  foreach corner $corners {
    set factor [dict get {slow 1.0 typical 0.0 fast -1.0} $corner]
    set scaled [expr {$capacitance * (1.0 + $factor * $coupling)}]
    if {[llength $corners] > 1} {
      set_wire_rc -signal -corner $corner -resistance $resistance -capacitance $scaled
    } else {
      set_wire_rc -signal -resistance $resistance -capacitance $scaled
    }
  }
}

# A level may judge clock arrival at nominal wire values: the coupling share prices a data net's
# switching neighbours, while the clock nets run on the tree's double-spacing rule and sign-off
# times them on their extracted capacitance alone. The estimates price clock trunks by their layers
# too, so the layers go nominal for the steps that clock_estimate_nominal names, and the share comes
# back for the repairs: "tree" while the tree is built and its partitions and second clock are
# balanced, "balance" while the partitions' branches are balanced after global routing. The tree
# stage's report of the partitions' arrival reads nominal values when any step is named ("report").
proc clock_wire_values {step state} {
  global clock_estimate_nominal clock_wire_layer
  if {![info exists clock_estimate_nominal] || [llength $clock_estimate_nominal] == 0} {
    return 0
  }
  foreach named $clock_estimate_nominal {
    if {$named ni {tree balance}} {
      error "clock_estimate_nominal names $named, not tree or balance"
    }
  }
  if {$step ne "report" && $step ni $clock_estimate_nominal} {
    return 0
  }
  if {$state eq "nominal"} {
    set_wire_values 0.0
  } else {
    set_wire_values
  }
  if {[info exists clock_wire_layer]} {
    set_wire_rc -clock -layer $clock_wire_layer
  }
  return 1
}

# thin and fractional drives crowd the pins, DFFHQx4 has no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICGx1_*}

# The kit's delay cells are barred with the thin cells, but hold repair alone may use them: they took
# the cluster's hold buffers at global route from 1,313 to 1,175 (run 15).
set hold_delay_cells {HB*xp67_ASAP7_75t_*}

proc repair_hold {setup_margin hold_margin} {
  global hold_delay_cells
  unset_dont_use $hold_delay_cells
  repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin
  set_dont_use $hold_delay_cells
}
