source [file join [file dirname [info script]] grade.sdc]
source [file join [file dirname [info script]] .. pec_router.sdc]
