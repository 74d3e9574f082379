# one functional clock for the three tiles, each from its own port
set core_period 943
if {[info exists ::env(MESH_PERIOD)]} {
  set core_period $::env(MESH_PERIOD)
}
create_clock -name core_clk -period $core_period [get_ports core_clk_*]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# t1 and t2 may see the clock later than t0, by MESH_SKEW ps
if {[info exists ::env(MESH_SKEW)] && $::env(MESH_SKEW) != 0} {
  set_clock_latency -source $::env(MESH_SKEW) [get_ports {core_clk_t1 core_clk_t2}]
}

# variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# functional operation
set_case_analysis 0 [get_ports {scan_en test_mode}]
