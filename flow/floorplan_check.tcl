source [file join [file dirname [info script]] checks.tcl]

# FLOORPLAN CHECKS
check_macros 2.0 14.0
check_reserved_tracks
check_supplies
