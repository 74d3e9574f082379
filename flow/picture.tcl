set platform $::env(PLATFORM_DIR)
set level_dir $::env(LEVEL_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [concat $::env(CELL_LEFS) $::env(BLOCK_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# placed: blocks, pins and the cell density without the grid, since single cells vanish at this scale;
# routed: the signal and clock wires over the blocks
if {$::env(PICTURE_ROUTES)} {
  set options [list -display_option {Nets/Signal true} -display_option {Nets/Clock true}]
  foreach option {Nets/Power Nets/Ground {Instances/Physical/Fill cell}} {
    lappend options -display_option [list $option false]
  }
} else {
  set options [list -display_option {{Heat Maps/Placement Density} true}]
  foreach option {Nets/Power Nets/Ground Nets/Signal Nets/Clock} {
    lappend options -display_option [list $option false]
  }
}

# the file must stay under 300 kB for the README
set width 700
while {$width >= 200} {
  save_image -width $width {*}$options $::env(PICTURE)
  if {[file size $::env(PICTURE)] < 300000} {
    break
  }
  set width [expr {$width * 3 / 4}]
}
puts "picture: $::env(PICTURE), [file size $::env(PICTURE)] bytes at $width pixels"
