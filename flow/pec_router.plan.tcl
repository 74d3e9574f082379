# global buffer banks in two columns at the top, output staging in the bottom corners
set banks [block_instances fakeram_256x64]
set staging [block_instances fakeram7_128x64]
if {[llength $banks] != 4 || [llength $staging] != 2 || [llength [block_instances *]] != 6} {
  error "the router plan takes 4 fakeram_256x64 and 2 fakeram7_128x64"
}
set macro_width [to_um [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [to_um [[[lindex $banks 0] getMaster] getHeight]]
set staging_height [to_um [[[lindex $staging 0] getMaster] getHeight]]

# width from the columns and the logic between them, height from the cell area
set column_width [expr {$macro_width + $macro_halo}]
set core_width [snap_up [expr {2 * $column_width + $middle_width}] 0.432]
set cell_area [standard_cell_area]
set macro_area [expr {4 * ($macro_width + $macro_halo) * ($bank_height + $macro_halo) \
  + 2 * ($macro_width + $macro_halo) * ($staging_height + $macro_halo)}]
set keepout_area [expr {$pin_face_keepout * (4 * $bank_height + 2 * $staging_height) * (100 - $pin_face_density) / 100.0}]
set area_height [expr {($cell_area / $utilization + $macro_area + $keepout_area) / $core_width}]
set stack_height [expr {2 * $bank_height + $macro_gap}]
set least_height [expr {$stack_height + $staging_height + 2 * $macro_gap + 2 * $link_band + $mesh_band}]
set core_height [snap_up [expr {max($area_height, $least_height)}] $row_pair]
if {[info exists outline_core_height]} {
  set core_height $outline_core_height
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_left $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_bottom $core_margin
set core_top [expr {$core_margin + $core_height}]

puts [format "floorplan: cells %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]

# pins face the logic between the columns: MY on the west side, R0 on the east
set track_step 0.048
set west_x [snap_up $core_left 0.054]
set east_x [snap_down [expr {$core_right - $macro_width}] 0.054]
set upper_y [snap_down [expr {$core_top - $bank_height}] $track_step]
set lower_y [snap_down [expr {$upper_y - $macro_gap - $bank_height}] $track_step]
set staging_y [snap_up $core_bottom $track_step]
set placements [list \
  [lindex $banks 0] $west_x $upper_y MY \
  [lindex $banks 1] $west_x $lower_y MY \
  [lindex $banks 2] $east_x $upper_y R0 \
  [lindex $banks 3] $east_x $lower_y R0 \
  [lindex $staging 0] $west_x $staging_y MY \
  [lindex $staging 1] $east_x $staging_y R0]
foreach {inst x y orient} $placements {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# keep-outs in front of the SRAM pins, clear of the endcaps, made after the taps
set endcap_room 0.216
set west_face [expr {$west_x + $macro_width + $macro_halo + $endcap_room}]
set east_face [expr {$east_x - $macro_halo - $endcap_room}]
foreach {low high} [list $lower_y $core_top $core_bottom [expr {$staging_y + $staging_height}]] {
  lappend partial_keepouts [list $west_face $low [expr {$west_face + $pin_face_keepout}] $high $pin_face_density]
  lappend partial_keepouts [list [expr {$east_face - $pin_face_keepout}] $low $east_face $high $pin_face_density]
}

# side pin bands, as shares of the edge: the mesh in the middle of the free stretch, links beside it
set free_low [expr {$staging_y + $staging_height + $macro_halo}]
set free_high [expr {$lower_y - $macro_halo}]
set middle [expr {($free_low + $free_high) / 2}]
set mesh_low [expr {($middle - $mesh_band / 2) / $die_height}]
set mesh_high [expr {($middle + $mesh_band / 2) / $die_height}]
set link_low [expr {max($free_low / $die_height, $mesh_low - $link_band / $die_height)}]
set link_high [expr {min($free_high / $die_height, $mesh_high + $link_band / $die_height)}]
