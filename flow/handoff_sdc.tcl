# HAND-OFF SDC
# One plain SDC for each mode, written by write_sdc, that an STA tool reads with no environment variable
# and no file outside the hand-off. It runs in two steps, each in an OpenROAD session of its own:
#   HANDOFF_STEP=latency  with one corner loaded, writes that corner's mean clock arrival at the registers
#                         of clk and hclk (the mean that the port budgets count from) to
#                         VIEWS_DIR/latency_MODE_CORNER.tcl;
#   HANDOFF_STEP=write    reads both corners' arrivals, reads the SDC of the mode with them in
#                         ::port_latency, so that every budget is a number against its clock, and writes
#                         VIEWS_DIR/lilyturf_fec_MODE.sdc.
# Both read the SDC as sign-off does: scan_en and scan_mode held at the mode's level, derates and driving
# cells on, clocks propagated.
set step $::env(HANDOFF_STEP)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set results $::env(RESULTS_DIR)
set views $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)
file mkdir $views

if {$corner eq "slow"} {
    set libs $::env(SLOW_LIB_FILES)
} elseif {$corner eq "fast"} {
    set libs $::env(FAST_LIB_FILES)
} else {
    error "handoff_sdc.tcl: unknown corner $corner (slow or fast)"
}
foreach lib $libs {
    read_liberty $lib
}
read_db $results/6_final.odb
read_spef $results/6_final.spef

set ::env(SIGNOFF_MODE) $mode
set ::env(SDC_SCAN_FREE) 0
set ::env(SDC_VIEW) 0
set ::clock_tree_built 1

if {$step eq "latency"} {
    read_sdc $::env(LILYTURF_SDC)
    set file [open $views/latency_${mode}_${corner}.tcl w]
    foreach clock {clk hclk} {
        set arrival [mean_clock_arrival $clock]
        if {$arrival <= 0} {
            error "handoff_sdc.tcl: mean arrival of $clock is $arrival at $corner: no clock tree in the database"
        }
        puts $file [format "dict set ::port_latency %s %s %.2f" $clock $corner $arrival]
        utl::info FLW 960 [format "Mean arrival of %s at the registers, %s, %s: %.2f ps" $clock $mode $corner $arrival]
    }
    close $file
} elseif {$step eq "write"} {
    set ::port_latency {}
    foreach measured {slow fast} {
        set name $views/latency_${mode}_${measured}.tcl
        if {![file exists $name]} {
            error "handoff_sdc.tcl: $name is missing: run the latency step of both corners first"
        }
        source $name
    }
    read_sdc $::env(LILYTURF_SDC)
    set sdc $views/${design}_${mode}.sdc
    write_sdc -no_timestamp $sdc
    # The file must stand alone: no reference pin inside the slice, no variable and no sourced file.
    set file [open $sdc r]
    set text [read $file]
    close $file
    foreach word {-reference_pin source env( SIGNOFF_MODE} {
        if {[string first $word $text] >= 0} {
            error "handoff_sdc.tcl: $sdc holds '$word'"
        }
    }
    set file [open $sdc w]
    puts $file "# Hand-off constraints of $design in mode $mode, written by write_sdc from the final database"
    puts $file "# (flow/handoff_sdc.tcl). Port budgets count from the clock port, with the mean arrival at the"
    puts $file "# registers that is harder at either corner added (integration notes, Constraints)."
    puts -nonewline $file $text
    close $file
    utl::info FLW 961 "Hand-off SDC of mode $mode: $sdc"
} else {
    error "handoff_sdc.tcl: unknown HANDOFF_STEP $step (latency or write)"
}
