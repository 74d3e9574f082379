# a revision's own RTL and output folder may follow the level and the build folder
lassign $argv level build rtl out
if {$rtl eq ""} {
  set rtl rtl
}
if {$out eq ""} {
  set out $build/$level/synth
}
set threads 4
if {[info exists ::env(SYNTH_THREADS)]} {
  set threads $::env(SYNTH_THREADS)
}
set_thread_count $threads

# libraries: slow corner, LVT first, macros last
set kit /opt/orfs/flow/platforms/asap7
if {[info exists ::env(FLOW_HOME)]} {
  set kit $::env(FLOW_HOME)/platforms/asap7
}
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz
                 AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz} {
    read_liberty $kit/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
read_liberty $build/views/fakeram_256x64.lib
read_liberty $build/views/fakeram7_128x64.lib
# the top times its partitions by their placed views once these exist, else as black boxes
if {$level eq "pec_tile"} {
  foreach partition {pec_cluster pec_router} {
    if {[file exists $build/$partition/$partition.lib]} {
      read_liberty $build/$partition/$partition.lib
    }
  }
}
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
             fakeram_256x64.lef fakeram7_128x64.lef} {
  read_lef $kit/lef/$lef
}

# Scan flops replace the flops after the floorplan, and only the instantiated clock gates are wanted.
# DFFHQx4 has no scan twin, and the thin cells do not route well.
set_dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# registers
# Sign-off compares the netlist with the RTL register by register, so no register may be dropped,
# joined with its twin or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
set sources [lsort [glob $rtl/*.sv]]
set package [lsearch -exact $sources $rtl/pec_pkg.sv]
set sources [linsert [lreplace $sources $package $package] 0 $rtl/pec_pkg.sv]
if {$level eq "pec_tile"} {
  read_rtl -top $level -blackbox pec_cluster -blackbox pec_router $sources
} else {
  read_rtl -top $level $sources
}
link_design

# every clock gate is the wrapper's u_icg, kept also where its enable is constant
set gates [get_cells -hierarchical *u_icg]
if {[llength $gates]} {
  set_dont_touch $gates
}

set sdc constraints/$level.flow.sdc
if {[info exists ::env(SYNTH_SDC)] && $::env(SYNTH_SDC) ne ""} {
  set sdc $::env(SYNTH_SDC)
}
read_sdc -read_dir /opt/signoff -read_dir constraints $sdc
# Port budgets count from the mean clock arrival at the registers. An estimated tree would move
# every port path by its depth, so the clocks arrive as given here.
set_clock_latency 0 [all_clocks]
synthesize -stages $out/stages
report_results
write_netlist $out/synth.v

# cell counts and threshold mix
report_cell_usage > $out/cells.txt
set counts [dict create LVT 0 RVT 0 SLVT 0 other 0]
foreach cell [get_cells *] {
  switch -glob [get_property $cell ref_name] {
    *_ASAP7_75t_L { dict incr counts LVT }
    *_ASAP7_75t_R { dict incr counts RVT }
    *_ASAP7_75t_SL { dict incr counts SLVT }
    default { dict incr counts other }
  }
}
set total 0
dict for {vt count} $counts {
  incr total $count
}
set summary [open $out/vt.txt w]
dict for {vt count} $counts {
  puts $summary [format "%-6s %7d %5.1f%%" $vt $count [expr {100.0 * $count / max($total, 1)}]]
}
puts $summary [format "%-6s %7d" total $total]
close $summary

# hooks that the B1 change needs
set hooks [dict create pec_cluster {*credit_ok*} pec_router {} \
           pec_tile {*status_read_select* *status_w1c_strobe* *status_reserved_tie* *status_reserved_read* *clip*}]
foreach pattern [dict get $hooks $level] {
  if {![llength [get_nets -quiet $pattern]]} {
    puts stderr "synth: no net matches $pattern in the netlist of $level"
    exit 1
  }
}

# The library allows any mix, but the specification caps SLVT at 35% of the cells of each level.
if {[dict get $counts SLVT] > 0.35 * $total} {
  puts stderr "synth: SLVT is [dict get $counts SLVT] of $total cells, over 35%"
  exit 1
}
