# clusters in the quadrants, router and top logic in the centre column
set clusters [block_instances pec_cluster]
set routers [block_instances pec_router]
if {[llength $clusters] != 4 || [llength $routers] != 1} {
  error "the tile plan takes 4 pec_cluster and 1 pec_router"
}
set router [lindex $routers 0]
set cluster_master [[lindex $clusters 0] getMaster]
set cluster_width [to_um [$cluster_master getWidth]]
set cluster_height [to_um [$cluster_master getHeight]]
set router_master [$router getMaster]
set router_width [to_um [$router_master getWidth]]
set router_height [to_um [$router_master getHeight]]

# columns from the west: the router's and the east clusters' edges are snapped down onto the
# vertical tracks, so that neither side channel grows past its width
set left_x [snap_up $core_margin 0.144]
set router_x [snap_down [expr {$left_x + $cluster_width + $side_channel}] 0.144]
set right_x [snap_down [expr {$router_x + $router_width + $side_channel}] 0.144]
set core_width [snap_up [expr {$right_x + $cluster_width - $core_margin}] 0.432]
set core_height [snap_up [expr {2 * $cluster_height + $channel}] 0.54]
if {$router_height > $core_height} {
  error "the router ($router_height um) is taller than the tile core ($core_height um)"
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]

puts [format "floorplan: top cells %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  [standard_cell_area] $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]

# A partition's M4 pins sit on its own tracks (offset 12 nm, pitch 48 nm); a copy flipped in y
# lands on the tile's tracks only when its top edge sits 24 nm past a multiple of the pitch.
proc track_y {y height orient} {
  set pitch 0.048
  if {$orient in {MX R180}} {
    set top [expr {[snap_down [expr {$y + $height}] $pitch] + 0.024}]
    if {$top > $y + $height} {
      set top [expr {$top - $pitch}]
    }
    return [expr {$top - $height}]
  }
  return [snap_up $y $pitch]
}

# clusters mirrored so that each inner edge faces the centre column
set upper_y [expr {$core_bottom + $cluster_height + $channel}]
set quadrant_x [list $left_x $right_x $left_x $right_x]
set quadrant_y [list $upper_y $upper_y $core_bottom $core_bottom]
foreach inst $clusters orient $cluster_orients x $quadrant_x y $quadrant_y {
  set x [snap_up $x 0.144]
  if {$x + $cluster_width > $core_right} {
    set x [snap_down [expr {$core_right - $cluster_width}] 0.144]
  }
  set y [track_y $y $cluster_height $orient]
  if {$y < $core_bottom} {
    set y [expr {$y + 0.048}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# router centred in x, its west mesh pins level with the channel between the cluster rows
set mesh_sum 0.0
set mesh_count 0
foreach mterm [$router_master getMTerms] {
  if {[string match mesh_w_* [$mterm getName]]} {
    set box [$mterm getBBox]
    set mesh_sum [expr {$mesh_sum + [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
    incr mesh_count
  }
}
set router_mesh_y [expr {$mesh_count > 0 ? $mesh_sum / $mesh_count : $router_height / 2}]
set channel_middle [expr {$core_bottom + $cluster_height + $channel / 2}]
set router_y [expr {$channel_middle - $router_mesh_y}]
set router_y [expr {min(max($router_y, $core_bottom + 2.16), $core_top - 2.16 - $router_height)}]
set router_y [snap_up $router_y 0.192]
place_macro -macro_name [$router getName] -location [list $router_x $router_y] -orientation R0 -exact
$router setPlacementStatus FIRM

# reserved M7 bands, full height, the last one cut at the edge
set band_count 0
for {set x $reserved_offset} {$x < $die_width} {set x [expr {$x + $reserved_pitch}]} {
  set band_right [expr {min($x + $reserved_width, $die_width)}]
  create_obstruction -region [list $x 0 $band_right $die_height] -layer $reserved_layer
  incr band_count
}
puts "floorplan: $band_count reserved $reserved_layer bands"

# pin bands, as shares of the edge
set column_low [expr {($core_left + $cluster_width + $macro_halo) / $die_width}]
set column_high [expr {($right_x - $macro_halo) / $die_width}]
set column_span [expr {$column_high - $column_low}]
set channel_low [expr {($core_bottom + $cluster_height + $macro_halo) / $die_height}]
set channel_high [expr {($upper_y - $macro_halo) / $die_height}]
