add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps for the top's own cells, cut around the partitions
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach strap [concat $grid_straps $upper_straps] {
  lassign $strap layer width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
# The drop analysis draws each partition's current at the middle of its M6 supply pins, so
# two M7 pairs cross the middle of every partition; with the regular straps alone the pins
# carried it 13 to 16 um sideways and the clusters dropped 3%. M7 may be at most 0.64 um
# wide, so the pairs are doubled rather than widened.
set middles {}
foreach inst [block_instances *] {
  set box [$inst getBBox]
  lappend middles [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set core_left [to_um [[[ord::get_db_block] getCoreArea] xMin]]
set pair_step [expr {$middle_strap_width + $middle_strap_spacing}]
set pair_pitch [expr {2 * $pair_step}]
set group_span [expr {($middle_pairs - 1) * $pair_pitch + $pair_step + $middle_strap_width}]
foreach middle [lsort -real -unique $middles] {
  set position [expr {fmod($middle - $reserved_offset, $reserved_pitch)}]
  if {$position - $group_span / 2 < $reserved_width || $position + $group_span / 2 > $reserved_pitch} {
    error "the M7 pairs over x = $middle um would enter a reserved band"
  }
  set first [expr {$middle - (($middle_pairs - 1) * $pair_pitch + $pair_step) / 2}]
  add_pdn_stripe -grid core -layer M7 -width $middle_strap_width -spacing $middle_strap_spacing \
    -pitch $pair_pitch -number_of_straps $middle_pairs -offset [expr {$first - $core_left}]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the kit's deck wants wider via spacing between M6 and M7, and between M8 and M9, than pdngen draws
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partition supply pins on M6, joined by the M7 straps above them
define_pdn_grid -name partitions -voltage_domains CORE -macro -default \
  -halo [lrepeat 4 $partition_grid_halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
