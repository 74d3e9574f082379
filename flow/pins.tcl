# a pattern is a glob, or a slice of a bus as name[low:high]
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $pattern -> bus low high]} {
      for {set bit $low} {$bit <= $high} {incr bit} {
        lappend names "$bus\[$bit\]"
      }
      continue
    }
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

proc edge_length {edge} {
  set die [[ord::get_db_block] getDieArea]
  if {$edge in {top bottom}} {
    return [to_um [expr {[$die xMax] - [$die xMin]}]]
  }
  return [to_um [expr {[$die yMax] - [$die yMin]}]]
}

proc place_level_pins {} {
  global pin_groups pin_layers_horizontal pin_layers_vertical
  set placed {}
  foreach group $pin_groups {
    lassign $group edge from to patterns
    set names [port_names $patterns]
    if {[llength $names] == 0} {
      error "pin group $patterns matches no port"
    }
    # bounds are shares of the edge, or expressions over the plan's variables
    set length [edge_length $edge]
    set begin [format %.3f [expr {[uplevel #0 [list expr $from]] * $length}]]
    set end [format %.3f [expr {[uplevel #0 [list expr $to]] * $length}]]
    set_io_pin_constraint -pin_names $names -region $edge:$begin-$end
    lappend placed {*}$names
  }
  # each partner sits opposite its port, inputs facing outputs, so that tiles abut
  global pin_mirrors
  if {[info exists pin_mirrors]} {
    set pairs {}
    foreach mirror $pin_mirrors {
      lassign $mirror from to
      foreach name [port_names [list "${from}*"]] {
        set rest [string range $name [string length $from] end]
        if {[string match in_* $rest]} {
          set partner "${to}out_[string range $rest 3 end]"
        } else {
          set partner "${to}in_[string range $rest 4 end]"
        }
        lappend pairs $name $partner
        lappend placed $partner
      }
    }
    set_io_pin_constraint -mirrored_pins $pairs
  }

  set loose {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[lsearch -exact $placed [$bterm getName]] < 0} {
      lappend loose [$bterm getName]
    }
  }
  if {[llength $loose] > 0} {
    error "ports without a pin group: [lrange $loose 0 9]"
  }
  place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
    -min_distance 2 -min_distance_in_tracks
}
