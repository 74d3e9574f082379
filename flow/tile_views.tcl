source [file join [file dirname [info script]] block_views.tcl]

# The abstract blocks every layer that the tile uses over the whole outline, M7 too, which would
# close the bands kept for the chip's broadcast buses. Its M7 obstruction is written again as the
# strips between the bands that the floorplan reserved.
if {$corners eq "slow"} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne $reserved_layer} {
      continue
    }
    if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} {
      error "views: a $reserved_layer band at x = [to_um [$box xMin]] um does not run the height of the die"
    }
    lappend bands [list [$box xMin] [$box xMax]]
  }
  if {[llength $bands] == 0} {
    error "views: the floorplan reserves no $reserved_layer band"
  }

  set rects {}
  set left [$die xMin]
  foreach band [lsort -integer -index 0 $bands] {
    lassign $band low high
    if {$low > $left} {
      lappend rects [format "     RECT  %.3f %.3f %.3f %.3f ;" \
        [to_um $left] [to_um [$die yMin]] [to_um $low] [to_um [$die yMax]]]
    }
    set left [expr {max($left, $high)}]
  }
  if {$left < [$die xMax]} {
    lappend rects [format "     RECT  %.3f %.3f %.3f %.3f ;" \
      [to_um $left] [to_um [$die yMin]] [to_um [$die xMax]] [to_um [$die yMax]]]
  }

  set lef $level_dir/$level.lef
  set channel [open $lef]
  set text [read $channel]
  close $channel
  set start [string last "\n  OBS\n" $text]
  if {$start < 0} {
    error "views: $lef has no OBS section"
  }
  set head [string range $text 0 $start-1]
  set tail [string range $text $start end]
  set pattern "(\n    LAYER $reserved_layer ;\n)(?:\[ \t\]*RECT\[^\n\]*\n)+"
  if {[regsub $pattern $tail "\\1[join $rects \n]\n" tail] != 1} {
    error "views: $lef has no $reserved_layer obstruction to open"
  }
  set channel [open $lef w]
  puts -nonewline $channel $head$tail
  close $channel
  puts "views: $reserved_layer left open over [llength $bands] bands of $lef"
}
