# outline from the SRAM column and the cell area
set column {}
foreach master_name $column_from_bottom {
  foreach inst [block_instances $master_name] {
    if {[lsearch -exact $column $inst] < 0} {
      lappend column $inst
      break
    }
  }
}
set macro_count [llength [block_instances *]]
if {[llength $column] != [llength $column_from_bottom] || [llength $column] != $macro_count} {
  error "the SRAM column takes [llength $column_from_bottom] macros, the netlist has $macro_count"
}

# macro pins on M4 land on tracks when the macro sits on a multiple of the M4 pitch
set track_step 0.048
set core_bottom $core_margin
set macro_y {}
set top [snap_up $core_bottom $track_step]
foreach inst $column {
  lappend macro_y $top
  set height [to_um [[$inst getMaster] getHeight]]
  set top [snap_up [expr {$top + $height + $macro_gap}] $track_step]
}
set column_top [expr {$top - $macro_gap}]
set core_top [snap_up $column_top $row_pair]
set core_height [expr {$core_top - $core_bottom}]

set macro_width 0.0
foreach inst $column {
  set macro_width [expr {max($macro_width, [to_um [[$inst getMaster] getWidth]])}]
}
set cell_area [standard_cell_area]
set column_width [expr {$macro_width + $macro_halo}]
set keepout_area [expr {$pin_face_keepout * ($column_top - $core_bottom) * (100 - $pin_face_density) / 100.0 \
  + $pin_edge_keepout * $core_height * (100 - $pin_edge_density) / 100.0}]
set free_width [expr {($cell_area / $utilization + $keepout_area) / $core_height}]
set core_width [snap_up [expr {$column_width + $free_width}] 0.432]
if {[info exists outline_core_width]} {
  set core_width $outline_core_width
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_top + $core_margin}]

puts [format "floorplan: cells %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] $core_top]

# SRAM column on the outer edge, pins turned inward
set macro_x [snap_up $core_margin 0.054]
foreach inst $column y $macro_y {
  place_macro -macro_name [$inst getName] -location [list $macro_x $y] -orientation $macro_orient -exact
  $inst setPlacementStatus FIRM
}

# keep-outs in front of the SRAM pins and along the pin edge, clear of the endcaps, made after the taps
set endcap_room 0.216
set face_left [expr {$macro_x + $macro_width + $macro_halo + $endcap_room}]
lappend partial_keepouts [list $face_left $core_bottom [expr {$face_left + $pin_face_keepout}] $column_top $pin_face_density]
set core_right [expr {$die_width - $core_margin - $endcap_room}]
lappend partial_keepouts [list [expr {$core_right - $pin_edge_keepout}] $core_bottom $core_right $core_top $pin_edge_density]
