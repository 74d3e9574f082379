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
# an M7 pair crosses the middle of every partition; with the regular straps alone the pins
# carried it 13 to 16 um sideways and the clusters dropped 3%.
set middles {}
foreach inst [block_instances *] {
  set box [$inst getBBox]
  lappend middles [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set core_left [to_um [[[ord::get_db_block] getCoreArea] xMin]]
set pair_step [expr {$middle_strap_width + $middle_strap_spacing}]
foreach middle [lsort -real -unique $middles] {
  set reach [expr {($pair_step + $middle_strap_width) / 2}]
  set position [expr {fmod($middle - $reserved_offset, $reserved_pitch)}]
  if {$position - $reach < $reserved_width || $position + $reach > $reserved_pitch} {
    error "the M7 pair over x = $middle um would enter a reserved band"
  }
  add_pdn_stripe -grid core -layer M7 -width $middle_strap_width -spacing $middle_strap_spacing \
    -pitch [expr {2 * $pair_step}] -number_of_straps 1 -offset [expr {$middle - $core_left - $pair_step / 2}]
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
