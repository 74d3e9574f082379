# sign-off names the mode, func or shift, and the flow's own file leaves the test controls free
set sdc_mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
}

# core_clk
if {$sdc_mode eq "shift"} {
  set period 10000
} elseif {[info exists grade_core_period]} {
  set period $grade_core_period
} else {
  set period 943
}
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# the SRAM views have a typical corner only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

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
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# port budgets
# Every cluster port is registered next to its pin: an input keeps 300 ps inside and an output
# 250 ps of 943 - 28 = 915 ps. The fill link needs 250 ps in the router and 44 ps of the top's
# wire, and the longest drain wire to the top's registers 148 ps, both within the outside's share.
# In shift the tile's 4 ns grows by 1 ns for the top's scan_en tree and chain wires.
if {$sdc_mode eq "shift"} {
  set input_budget 5000
  set output_budget 5000
} elseif {[info exists grade_pin_budgets]} {
  set pin_budgets [dict get $grade_pin_budgets pec_cluster]
  set input_budget [tcl::mathfunc::min {*}[lmap {group pins input output} $pin_budgets {set input}]]
  set output_budget [tcl::mathfunc::min {*}[lmap {group pins input output} $pin_budgets {set output}]]
} else {
  set input_budget 615
  set output_budget 665
}
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max $input_budget [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max $output_budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# a speed grade budgets each group of pins by its own flat paths
if {$sdc_mode ne "shift" && [info exists pin_budgets]} {
  foreach {group pins input output} $pin_budgets {
    set group_inputs [get_ports -quiet -filter "direction == input" $pins]
    if {[llength $group_inputs] > 0} {
      set_input_delay {*}$outside -max $input $group_inputs
    }
    set group_outputs [get_ports -quiet -filter "direction == output" $pins]
    if {[llength $group_outputs] > 0} {
      set_output_delay {*}$outside -max $output $group_outputs
    }
  }
}
