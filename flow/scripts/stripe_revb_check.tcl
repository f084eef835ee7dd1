# Stripe revision B logic check

source [file join [file dirname [info script]] netlist_dump.tcl]
read_db $::env(REVB_CHECK_DB)
revb_check_netlist $::env(REVB_CHECK_DUMP)
