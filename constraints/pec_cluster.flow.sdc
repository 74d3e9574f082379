source [file join [file dirname [info script]] pec_cluster.sdc]

# credit-to-grant margin
set credit_ok [get_nets -hierarchical *credit_ok*]
group_path -name credit_grant -through $credit_ok
# Paths from the credit counters through each queue's kept credit_ok net to the grant registers
# close with 150 ps in hand, which the B1 metal-only change to the grant rule will spend.
set_max_delay [expr {$period - 150}] -through $credit_ok
