# PIN PLACEMENT
# Pins sit on the die edge of their interface, each 0.192 um long and centred on a routing track. West
# and east pins are on M4, north and south pins on M5.
proc bus_bits {pattern} {
    set names {}
    foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
    }
    return [lsort -dictionary $names]
}

proc interleave {first second} {
    set names {}
    foreach a $first b $second {
        lappend names $a $b
    }
    return $names
}

# The routing track of the layer nearest to a coordinate across its direction, in um.
proc nearest_track {layer_name coordinate} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    set tracks [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set origin [lindex $tracks 0]
    set pitch [expr {[lindex $tracks 1] - $origin}]
    set index [expr {round(($coordinate * $dbu - $origin) / double($pitch))}]
    return [expr {double($origin + $index * $pitch) / $dbu}]
}

# Places names in order from the lower to the upper coordinate along one edge, evenly spread.
proc place_edge {edge names lower upper} {
    set die [ord::get_die_area]
    lassign $die die_x0 die_y0 die_x1 die_y1
    set count [llength $names]
    set pitch [expr {($upper - $lower) / $count}]
    set index 0
    foreach name $names {
        set along [expr {$lower + ($index + 0.5) * $pitch}]
        if {$edge in {west east}} {
            set y [nearest_track M4 $along]
            set x [expr {$edge eq "west" ? $die_x0 + 0.096 : $die_x1 - 0.096}]
            place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size {0.192 0.024}
        } else {
            set x [nearest_track M5 $along]
            set y [expr {$edge eq "south" ? $die_y0 + 0.096 : $die_y1 - 0.096}]
            place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.192}
        }
        incr index
    }
}

lassign [ord::get_die_area] die_x0 die_y0 die_x1 die_y1
lassign [ord::get_core_area] core_x0 core_y0 core_x1 core_y1
set middle_x [expr {($die_x0 + $die_x1) / 2}]

# Demapper, west edge. Hard bit and mark of one position lie side by side, rx_start in the middle.
set demapper [interleave [bus_bits rx_data*] [bus_bits rx_mark*]]
set half [expr {[llength $demapper] / 2}]
set west [concat [lrange $demapper 0 [expr {$half - 1}]] rx_start [lrange $demapper $half end]]
place_edge west $west $core_y0 $core_y1

# Deframer, east edge
set deframer [bus_bits tx_data*]
set half [expr {[llength $deframer] / 2}]
set east [concat [lrange $deframer 0 [expr {$half - 1}]] tx_start tx_valid [lrange $deframer $half end]]
place_edge east $east $core_y0 $core_y1

# Clock, reset and AHB-Lite, north edge. clk lies at the middle of the edge, where the tree starts.
set west_of_clock [concat [bus_bits haddr*] hready [bus_bits hwdata*]]
set east_of_clock [concat rst_n hclk hresetn hsel [bus_bits htrans*] hwrite [bus_bits hsize*] \
    hreadyout hresp [bus_bits hrdata*]]
set north_pitch 1.008
set north_west [expr {$middle_x - ([llength $west_of_clock] + 0.5) * $north_pitch}]
place_edge north $west_of_clock $north_west [expr {$middle_x - 0.5 * $north_pitch}]
place_edge north clk [expr {$middle_x - 0.5 * $north_pitch}] [expr {$middle_x + 0.5 * $north_pitch}]
place_edge north $east_of_clock [expr {$middle_x + 0.5 * $north_pitch}] \
    [expr {$middle_x + ([llength $east_of_clock] + 0.5) * $north_pitch}]

# Scan, south edge. Chain i has its ports in the i-th sixteenth of the edge, the enables in the middle.
set scan_inputs [bus_bits scan_in*]
set scan_outputs [bus_bits scan_out*]
set chains [llength $scan_inputs]
set share [expr {($core_x1 - $core_x0) / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
    set centre [expr {$core_x0 + ($chain + 0.5) * $share}]
    place_edge south [list [lindex $scan_inputs $chain] [lindex $scan_outputs $chain]] \
        [expr {$centre - 1.0}] [expr {$centre + 1.0}]
}
place_edge south {scan_en scan_mode} [expr {$middle_x - 1.5}] [expr {$middle_x + 1.5}]

# Every port must have found its edge.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set placed 0
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] ne "NONE"} {
            set placed 1
        }
    }
    if {!$placed} {
        utl::error FLW 910 "Port [$bterm getName] is on no edge"
    }
}
