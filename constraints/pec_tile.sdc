# sign-off names the mode, func or shift, and the flow's own file leaves the test controls free
set sdc_mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
}

# clocks
# cfg_clk is divided by two from core_clk's source outside the tile, so its rising edges fall on
# every second core_clk edge and paths between the two are timed as one synchronous system.
if {$sdc_mode eq "shift"} {
  set core_period 10000
  set cfg_period 10000
} elseif {[info exists grade_core_period]} {
  set core_period $grade_core_period
  set cfg_period $grade_cfg_period
} else {
  set core_period 943
  set cfg_period 1886
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# test controls
if {$sdc_mode eq "func"} {
  # functional operation: no scan shift, no test mode
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$sdc_mode eq "shift"} {
  # scan shift holds the SRAMs through test mode, while scan_en stays free and is timed as an input
  set_case_analysis 1 [get_ports test_mode]
}

# electrical
set_max_transition 320 [current_design]
set_max_fanout 32 [current_design]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# interfaces
set mesh_inputs [get_ports -filter "direction == input" mesh_*]
set mesh_outputs [get_ports -filter "direction == output" mesh_*]
set fab_inputs [get_ports -filter "direction == input" fab_*]
set fab_outputs [get_ports -filter "direction == output" fab_*]
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
# the last scan chain is the register bank's, on cfg_clk
set cfg_chain [expr {[llength [get_ports scan_in*]] - 1}]
set cfg_inputs [get_ports [list cfg_rst_n "scan_in\[$cfg_chain\]"]]
set cfg_outputs [get_ports [list irq "scan_out\[$cfg_chain\]"]]
set core_inputs [get_ports {core_rst_n tile_x* tile_y* scan_en test_mode}]
set core_outputs {}
for {set chain 0} {$chain < $cfg_chain} {incr chain} {
  lappend core_inputs {*}[get_ports "scan_in\[$chain\]"]
  lappend core_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set_load 20 $fab_outputs
set_load 10 [concat $mesh_outputs $axi_outputs $cfg_outputs $core_outputs]

# port budgets
# A mesh link is not registered between tiles, so two abutting tiles share 943 - 28 = 915 ps and
# each takes 458 ps as its outside delay. Fabric and the rest take 470 ps, AXI 950 ps of cfg_clk.
if {$sdc_mode eq "shift"} {
  set mesh_budget 4000
  set fab_budget 4000
  set axi_budget 4000
  set port_budget 4000
} elseif {[info exists grade_tile_budgets]} {
  lassign $grade_tile_budgets mesh_budget fab_budget axi_budget port_budget
} else {
  set mesh_budget 458
  set fab_budget 470
  set axi_budget 950
  set port_budget 470
}
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]
set_input_delay {*}$core_outside -max $mesh_budget $mesh_inputs
set_input_delay {*}$core_outside -min 0 $mesh_inputs
set_output_delay {*}$core_outside -max $mesh_budget $mesh_outputs
set_output_delay {*}$core_outside -min 0 $mesh_outputs
set_input_delay {*}$core_outside -max $fab_budget $fab_inputs
set_input_delay {*}$core_outside -min 0 $fab_inputs
set_output_delay {*}$core_outside -max $fab_budget $fab_outputs
set_output_delay {*}$core_outside -min 0 $fab_outputs
set_input_delay {*}$core_outside -max $port_budget $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $port_budget $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_input_delay {*}$cfg_outside -max $axi_budget $axi_inputs
set_input_delay {*}$cfg_outside -min 0 $axi_inputs
set_output_delay {*}$cfg_outside -max $axi_budget $axi_outputs
set_output_delay {*}$cfg_outside -min 0 $axi_outputs
set_input_delay {*}$cfg_outside -max $port_budget $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max $port_budget $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs
