# the tiles' functional clock, with one ideal source for all three copies
# The chip's tree skew between neighbours is part of the link's clock uncertainty.
set core_period 943
if {[info exists ::env(MESH_PERIOD)]} {
  set core_period $::env(MESH_PERIOD)
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# functional operation
set_case_analysis 0 [get_ports {scan_en test_mode}]
