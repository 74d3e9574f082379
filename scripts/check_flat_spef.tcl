set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [concat $::env(CELL_LEFS) $::env(BLOCK_LEFS)] {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)

# wire values of the kit, as the flow places with them
source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $::env(CHECK_SPEF)
