# TIMING AFTER THE CLOCK TREE
# Port budgets count from the mean clock arrival at the registers, which exists only once the tree is
# built, so the SDC is read again before the repair.
set ::clock_tree_built 1
read_sdc $::env(LILYTURF_SDC)
estimate_parasitics -placement
repair_timing_helper

source [file join [file dirname [info script]] padding.tcl]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
