source [file join [file dirname [info script]] checks.tcl]

# GRID REPAIR
# The grid's own faults are mended first (flow/pdn_repair.tcl), so that the checks below see the
# repaired grid.
source [file join [file dirname [info script]] pdn_repair.tcl]

# FLOORPLAN CHECKS
check_macros 2.0 14.0
check_reserved_tracks
check_supplies
