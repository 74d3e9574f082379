source [file join [file dirname [info script]] common.tcl]

load_stage place_global
set failures {}
set lines {}

# constraints that match nothing
set unmatched [read_constraints $level_dir/ci_constraints.rpt]
lappend lines "unmatched constraints: $unmatched"
if {$unmatched > 0} {
  lappend failures "constraints"
}

# endpoints without a constraint
with_output_to_variable setup_report {
  check_setup -verbose -unconstrained_endpoints
}
set unconstrained 0
regexp {There (?:are|is) (\d+) unconstrained endpoint} $setup_report -> unconstrained
lappend lines "unconstrained endpoints: $unconstrained"
if {$unconstrained > 0} {
  lappend failures "unconstrained endpoints"
  lappend lines [string trim $setup_report]
}

# macros inside the core, clear of each other and fixed
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros [block_instances *]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name outside the core"
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] < 0} {
      continue
    }
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}
lappend lines "macros: [llength $macros]"

# every supply pin on its net, and each net one connected grid (cells are not on their rows yet)
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
lappend lines "supply pins without a net: $floating"
if {$floating > 0} {
  lappend failures "supply pins"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file $level_dir/grid_$net.rpt} message]} {
    lappend failures "grid $net"
    lappend lines "grid $net: $message"
  } else {
    lappend lines "grid $net: connected"
  }
}

set channel [open $level_dir/ci_checks.rpt w]
foreach line $lines {
  puts $channel $line
}
foreach failure $failures {
  puts $channel "FAIL $failure"
}
close $channel
foreach line $lines {
  puts $line
}
if {[llength $failures] > 0} {
  puts "ci checks failed: [join $failures {, }]"
  exit 1
}
puts "ci checks passed"
