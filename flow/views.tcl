# HAND-OFF VIEWS
# One session per corner and mode, so that each timing model carries only its own corner's delays.
# With several corners loaded, a fast model got the slow clock-to-output, which would hide hold misses
# at the top.
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set results $::env(RESULTS_DIR)
set views $::env(VIEWS_DIR)
file mkdir $views

# LIBRARIES
if {$corner eq "slow"} {
    set libs $::env(SLOW_LIB_FILES)
} elseif {$corner eq "fast"} {
    set libs $::env(FAST_LIB_FILES)
} else {
    error "views.tcl: unknown corner $corner (slow or fast)"
}
foreach lib $libs {
    read_liberty $lib
}

# DESIGN AND PARASITICS
read_db $results/6_final.odb
read_spef $results/6_final.spef

# CONSTRAINTS
# The SDC gives inputs no driving cell and the logic no derate here. A driving cell on the clock port
# would enter every arc of the model, and the top applies its own derate to the model's arcs.
# The flow leaves scan_en and scan_mode free, but a model holds them at its mode's level, as sign-off
# does.
set ::env(SIGNOFF_MODE) $mode
set ::env(SDC_SCAN_FREE) 0
set ::env(SDC_VIEW) 1
set ::clock_tree_built 1
read_sdc $::env(LILYTURF_SDC)
set_propagated_clock [all_clocks]
# The model holds the insertion delay from the ports, so no source latency is added on top.
set_clock_latency -source 0 [all_clocks]

# RESERVED M7 TRACKS IN THE ABSTRACT
# The abstract blocks each occupied layer over the whole die, which would also close the reserved M7
# tracks that the chip's nets use over the block. The M7 obstruction is therefore written again as
# strips between the reserved tracks, each one M7 spacing away from the track's wire.
proc open_reserved_tracks {lef} {
    set block [ord::get_db_block]
    set m7 [[ord::get_db_tech] findLayer M7]
    set die [$block getDieArea]
    set micron [$block getDbUnitsPerMicron]
    set spacing [$m7 getSpacing]
    set edges {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] ne $m7 || [$box yMin] != [$die yMin] || [$box yMax] != [$die yMax]} continue
        lappend edges [list [$box xMin] [$box xMax]]
    }
    if {[llength $edges] == 0} {
        error "views.tcl: no reserved M7 track found in the database"
    }
    set strips ""
    set left [$die xMin]
    foreach edge [lsort -integer -index 0 $edges] {
        set right [expr {[lindex $edge 0] - $spacing}]
        append strips [format "     RECT  %.3f %.3f %.3f %.3f ;\n" [expr {double($left) / $micron}] \
            [expr {double([$die yMin]) / $micron}] [expr {double($right) / $micron}] [expr {double([$die yMax]) / $micron}]]
        set left [expr {[lindex $edge 1] + $spacing}]
    }
    append strips [format "     RECT  %.3f %.3f %.3f %.3f ;\n" [expr {double($left) / $micron}] \
        [expr {double([$die yMin]) / $micron}] [expr {double([$die xMax]) / $micron}] [expr {double([$die yMax]) / $micron}]]

    set file [open $lef r]
    set text [read $file]
    close $file
    set count [regsub {(\n    LAYER M7 ;\n)     RECT [^\n]*\n} $text "\\1$strips" text]
    if {$count != 1} {
        error "views.tcl: the abstract has $count M7 obstructions, one expected"
    }
    set file [open $lef w]
    puts -nonewline $file $text
    close $file
    utl::info FLW 950 "Abstract: M7 obstruction in [expr {[llength $edges] + 1}] strips beside [llength $edges] reserved tracks"
}

# TIMING MODEL
write_timing_model -library_name $::env(DESIGN_NAME)_${mode}_${corner} \
    -cell_name $::env(DESIGN_NAME) $views/$::env(DESIGN_NAME)_${mode}_${corner}.lib
report_checks -path_delay min_max -format end -group_path_count 5 > $views/$::env(DESIGN_NAME)_${mode}_${corner}.checks

# ABSTRACT, NETLIST AND PARASITICS
# Written once, from the slow session of mode func. The SDC of each mode comes from handoff_sdc.tcl.
if {$corner eq "slow" && $mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
    open_reserved_tracks $views/$::env(DESIGN_NAME).lef
    file copy -force $results/6_final.v $views/$::env(DESIGN_NAME).v
    file copy -force $results/6_final.spef $views/$::env(DESIGN_NAME).spef
    file copy -force $results/6_final.gds $views/$::env(DESIGN_NAME).gds
}
