source [file join [file dirname [info script]] checks.tcl]

# PLACEMENT CHECKS
# Port buffers are new cells, so their supply pins are joined first.
global_connect
check_macros 2.0 14.0
check_supplies
check_constraints $::env(LILYTURF_SDC)
