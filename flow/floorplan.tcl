source [file join [file dirname [info script]] checks.tcl]

# RESERVED M7 TRACKS
# Every fourth M7 track, counted from the west edge of the die, stays empty for the chip's nets over the
# block. Each gets a routing obstruction of one track width for the full height of the die.
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
set die [$block getDieArea]
set grid [$block findTrackGrid $m7]
set half_width [expr {[$m7 getWidth] / 2}]
set reserved 0
set track 0
foreach x [$grid getGridX] {
    incr track
    if {$track % 4 != 0} continue
    odb::dbObstruction_create $block $m7 [expr {$x - $half_width}] [$die yMin] [expr {$x + $half_width}] [$die yMax]
    incr reserved
}
utl::info FLW 920 "Reserved $reserved M7 tracks, from the fourth track on, every fourth"

# SCAN SWAP
source [file join [file dirname [info script]] scan_swap.tcl]

# CONSTRAINTS
check_constraints $::env(LILYTURF_SDC)
