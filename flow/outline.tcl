# DEAD LOGIC AND SYNTHESIS BUFFERS
# The floorplan stage removes dead logic and the buffers from synthesis (the resizer buffers again after
# placement), and gives every load of a tie cell a tie cell of its own. The utilization is reported on the
# cells as they are after that, so the first two steps come here already.
eliminate_dead_logic
if {$::env(REMOVE_ABC_BUFFERS)} {
    remove_buffers
}

# UTILIZATION ON THE FIXED OUTLINE
# The outline was fixed at the RTL freeze (specification, RTL freeze), and DIE_AREA and CORE_AREA in the
# configuration hold it; this script derives none. Utilization counts every flop as SDFHx1, since the scan
# swap comes right after the floorplan, plus the macros. Padding, taps and fill stay out of it. The
# floorplan check judges it against UTILIZATION_TARGET.
foreach name {DIE_AREA CORE_AREA} {
    if {![env_var_exists_and_non_empty $name]} {
        utl::error FLW 905 "$name is not set: the configuration must hold the outline fixed at the RTL freeze"
    }
}
lassign $::env(DIE_AREA) die_x0 die_y0 die_x1 die_y1
if {abs(($die_x1 - $die_x0) - 2 * ($die_y1 - $die_y0)) > 1e-6} {
    utl::error FLW 906 "DIE_AREA $::env(DIE_AREA) is not twice as wide as it is tall"
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set scan_area [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / $dbu / $dbu}]

set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[regexp {^(DFF|SDF)} [$master getName]]} {
        set cell_area [expr {$cell_area + $scan_area}]
        incr flops
    } elseif {[regexp {^TIE} [$master getName]]} {
        set loads 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set loads [expr {[llength [[$iterm getNet] getITerms]] - 1 + [llength [[$iterm getNet] getBTerms]]}]
            }
        }
        set cell_area [expr {$cell_area + max($loads, 1) * $area}]
    } elseif {![$master isEndCap] && [$master getType] ne "CORE_WELLTAP"} {
        set cell_area [expr {$cell_area + $area}]
    }
}
lassign $::env(CORE_AREA) x0 y0 x1 y1
set core_area [expr {($x1 - $x0) * ($y1 - $y0)}]
utl::info FLW 904 [format "Fixed die %.3f x %.3f um, core %.3f x %.3f um; cells %.1f um2 with %d flops as SDFHx1, macros %.1f um2, core utilization %.2f%% (target %.0f%%)" \
    [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] [expr {$x1 - $x0}] [expr {$y1 - $y0}] \
    $cell_area $flops $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}] \
    [expr {100 * $::env(UTILIZATION_TARGET)}]]
