source [file join [file dirname [info script]] pec_cluster.sdc]

# credit-to-grant margin
set credit_ok [get_nets -hierarchical *credit_ok*]
group_path -name credit_grant -through $credit_ok
# Paths from the credit counters through each queue's kept credit_ok net to the grant registers
# close with 150 ps in hand, which the B1 metal-only change to the grant rule will spend. A speed
# grade is laid out from the B1 RTL and has no stepping of its own, so it keeps no such margin.
if {![info exists grade_core_period]} {
  set_max_delay [expr {$period - 150}] -through $credit_ok
}

# test controls
# scan_en and test_mode are held at 0 in functional operation and switch only in scan shift, whose
# clock runs at 10 ns. This file leaves them free at the functional budgets, so that shift paths get
# hold repair, and setup repair then spent itself on paths that sign-off never times at 943 ps.
# Their setup is dropped here, in the flow only, and their hold stays.
set_false_path -setup -from [get_ports {scan_en test_mode}]
