# FLOW CHECKS
# Each check stops the stage with an error, so that make fails there.

# Every name in the SDC matches an object, and check_setup finds nothing.
proc check_constraints {sdc_file} {
    utl::redirectStringBegin
    set failed [catch {read_sdc $sdc_file} message]
    set text [utl::redirectStringEnd]
    puts -nonewline $text
    if {$failed} {
        utl::error FLW 940 "Reading $sdc_file failed: $message"
    }
    set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $text]
    if {[llength $warnings] > 0} {
        utl::error FLW 941 "$sdc_file has [llength $warnings] warnings, first: [lindex $warnings 0]"
    }

    utl::redirectStringBegin
    check_setup
    set text [string trim [utl::redirectStringEnd]]
    if {$text ne ""} {
        puts $text
        utl::redirectStringBegin
        check_setup -verbose
        set details [split [string trim [utl::redirectStringEnd]] \n]
        puts [join [lrange $details 0 40] \n]
        utl::error FLW 942 "check_setup is not clean: [lindex [split $text \n] 0]"
    }
    utl::info FLW 943 "Constraints from $sdc_file match their objects, and check_setup is clean"
}

# Macros are fixed, R0 or MY, on the manufacturing grid with their signal pins on track, inside the core,
# apart from each other, and without rows in their halo or narrow rows beside them.
proc check_macros {halo least_row} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$tech getDbUnitsPerMicron]
    set grid [expr {int(round([$tech getManufacturingGrid]))}]
    set halo [expr {int(round($halo * $dbu))}]
    set least_row [expr {int(round($least_row * $dbu))}]
    set core [$block getCoreArea]
    set faults {}
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    if {[llength $macros] == 0} {
        utl::error FLW 950 "The design has no macros"
    }

    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is [$inst getPlacementStatus], not fixed"
        }
        if {[$inst getOrient] ni {R0 MY}} {
            lappend faults "$name is [$inst getOrient]"
        }
        if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
            lappend faults "$name is off the manufacturing grid"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name leaves the core"
        }
        foreach fault [pins_off_track $inst] {
            lappend faults $fault
        }
        foreach other $macros {
            if {[string compare [$other getName] $name] <= 0} continue
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            if {[$row_box xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$row_box xMax] &&
                [$row_box yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$row_box yMax]} {
                lappend faults "row [$row getName] lies in the halo of $name"
            }
        }
    }
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box dx] < $least_row} {
            lappend faults [format "row %s is %.3f um wide" [$row getName] [expr {double([$row_box dx]) / $dbu}]]
        }
    }
    if {[llength $faults] > 0} {
        foreach fault $faults {
            utl::warn FLW 951 $fault
        }
        utl::error FLW 952 "[llength $faults] macro placement faults, first: [lindex $faults 0]"
    }
    utl::info FLW 953 "[llength $macros] macros are placed legally"
}

# The signal pins of a macro lie on a track of their layer, across the layer's direction.
proc pins_off_track {inst} {
    set block [ord::get_db_block]
    set faults {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
        set grid [$block findTrackGrid $layer]
        set box [$iterm getBBox]
        if {[$layer getDirection] eq "HORIZONTAL"} {
            set centre [expr {([$box yMin] + [$box yMax]) / 2}]
            set tracks [$grid getGridY]
        } else {
            set centre [expr {([$box xMin] + [$box xMax]) / 2}]
            set tracks [$grid getGridX]
        }
        if {[lsearch -exact -integer -sorted $tracks $centre] < 0} {
            lappend faults "[$inst getName]/[$mterm getName] is off the [$layer getName] tracks"
        }
    }
    return $faults
}

# Every supply pin is on a supply net, and each supply net is one connected grid.
proc check_supplies {} {
    set block [ord::get_db_block]
    set open {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open] > 0} {
        utl::error FLW 960 "[llength $open] supply pins are on no net, first: [lindex $open 0]"
    }

    # The platform gives M8 and M9 no resistance, which stops the grid analysis. These are the values of
    # the extraction rules.
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
    set supplies 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        if {[llength [$net getBTerms]] == 0} {
            utl::error FLW 961 "Supply [$net getName] has no block pin"
        }
        if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
            utl::error FLW 962 "Supply [$net getName] is not one connected grid: $message"
        }
        incr supplies
    }
    if {$supplies < 2} {
        utl::error FLW 963 "The design has $supplies supply nets"
    }
    utl::info FLW 964 "Every supply pin is connected, and $supplies supply grids are whole"
}

# The reserved M7 tracks have their obstructions, and no supply shape on M7 comes within the M7 spacing
# of them.
proc check_reserved_tracks {} {
    set block [ord::get_db_block]
    set m7 [[ord::get_db_tech] findLayer M7]
    set spacing [$m7 getSpacing]
    set reserved {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $m7} {
            lappend reserved [list [$box xMin] [$box xMax]]
        }
    }
    if {[llength $reserved] == 0} {
        utl::error FLW 970 "No reserved M7 track has an obstruction"
    }
    set reserved [lsort -integer -index 0 $reserved]
    set starts [lmap track $reserved {lindex $track 0}]

    set near 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                set shapes {}
                if {[$wire isVia]} {
                    lassign [$wire getViaXY] x y
                    set via [$wire getBlockVia]
                    if {$via eq "NULL"} {
                        set via [$wire getTechVia]
                    }
                    foreach box [$via getBoxes] {
                        if {[$box getTechLayer] eq $m7} {
                            lappend shapes [list [expr {$x + [$box xMin]}] [expr {$x + [$box xMax]}]]
                        }
                    }
                } elseif {[$wire getTechLayer] eq $m7} {
                    lappend shapes [list [$wire xMin] [$wire xMax]]
                }
                foreach shape $shapes {
                    lassign $shape left right
                    set index [lsearch -integer -sorted -bisect $starts [expr {$right + $spacing - 1}]]
                    if {$index >= 0 && [lindex $reserved $index 1] + $spacing > $left} {
                        incr near
                    }
                }
            }
        }
    }
    if {$near > 0} {
        utl::error FLW 971 "$near supply shapes on M7 come within [expr {double($spacing) / [[ord::get_db_tech] getDbUnitsPerMicron]}] um of a reserved track"
    }
    utl::info FLW 972 "[llength $reserved] reserved M7 tracks are clear of supply shapes"
}
