source [file join [file dirname [info script]] common.tcl]

read_verilog $::env(NETLIST)
link_design $level
read_constraints $level_dir/constraints.rpt
set_wire_values

set partial_keepouts {}
source $flow_dir/$level.plan.tcl

# tracks and taps
source $platform/openRoad/make_tracks.tcl
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo
foreach keepout $partial_keepouts {
  create_keepout {*}$keepout
}

# power grid
source $flow_dir/$grid_script
pdngen

# pins by interface
source $flow_dir/pins.tcl
place_level_pins

# scan flops in place of the plain ones
source $flow_dir/scan.tcl
swap_scan_flops

save_stage floorplan
