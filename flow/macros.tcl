# MACRO PLACEMENT
# All eight macros stand on the south edge of the core. Every gap between two macros, or between a macro
# and the core edge, is either closed (backs abutting) or holds rows at least 14.256 um wide between the
# 2 um halos. Macro pins are on M4 on one side, so each macro is R0 (pins west) or MY (pins east), placed
# so that its pins lie on M4 tracks.
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set halo 2.0
set channel [expr {2 * $halo + 14.256}]

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

# Puts the macro's lower left corner at x, y (um), rounded down to the site grid in x and to the M4 track
# grid of its first signal pin in y, and fixes it.
proc place_fixed {inst x y orient} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set x [expr {int(round($x * $dbu))}]
    set x [expr {[$core xMin] + ($x - [$core xMin]) / $site * $site}]
    $inst setOrient $orient
    $inst setLocation $x [expr {int(round($y * $dbu))}]

    set m4 [[ord::get_db_tech] findLayer M4]
    set tracks [[$block findTrackGrid $m4] getGridY]
    set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} break
    }
    set box [$iterm getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    set shift [expr {($pitch - ($centre - [lindex $tracks 0]) % $pitch) % $pitch}]
    $inst setLocation $x [expr {[[$inst getBBox] yMin] + $shift}]
    $inst setPlacementStatus FIRM
}

set south [microns [$core yMin]]
set core_east [microns [$core xMax]]
set die_middle [expr {[microns [$die xMax]] / 2}]

# Hard-bit banks, east third. Three upright macros with pins facing west into channels, and a strip of
# rows along the east edge for the output registers.
set hard_bit [macros_of fakeram_256x128]
set hard_width [microns [[[lindex $hard_bit 0] getMaster] getWidth]]
set x [expr {$core_east - $channel + $halo - $hard_width}]
foreach inst [lreverse $hard_bit] {
    place_fixed $inst $x $south R0
    set x [expr {$x - $channel - $hard_width}]
}
set hard_west [expr {$x + $channel + $hard_width}]

# State banks, centred on the die unless that brings them closer than one channel to the hard-bit banks.
# Pairs stand back to back with their pins facing out into the channels, so five macros need only two
# channels: R0 MY, channel, R0 MY, channel, R0.
set state [macros_of fakeregfile_128x64]
set state_width [microns [[[lindex $state 0] getMaster] getWidth]]
set orients {R0 MY R0 MY R0}
set row_width [expr {[llength $state] * $state_width + ([llength $state] / 2) * $channel}]
set east_end [expr {min($die_middle + $row_width / 2, $hard_west - $channel)}]
set x [expr {$east_end - $row_width}]
set index 0
foreach inst $state {
    place_fixed $inst $x $south [lindex $orients $index]
    set x [expr {$x + $state_width}]
    if {$index % 2 == 1} {
        set x [expr {$x + $channel}]
    }
    incr index
}
