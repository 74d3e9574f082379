source [file join [file dirname [info script]] pec_tile.sdc]

# test controls
# scan_en and test_mode are held at 0 in functional operation and switch only in scan shift, whose
# clock runs at 10 ns. This file leaves them free at the functional budgets, so that shift paths get
# hold repair, and setup repair then spent itself on paths that sign-off never times at 943 ps.
# Their setup is dropped here, in the flow only, and their hold stays.
set_false_path -setup -from [get_ports {scan_en test_mode}]
