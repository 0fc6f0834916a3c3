# DEAD LOGIC AND SYNTHESIS BUFFERS
# The floorplan stage removes dead logic and the buffers from synthesis (the resizer buffers again after
# placement), and gives every load of a tie cell a tie cell of its own. The outline is sized on the cells
# as they are after that, so the first two steps come here already.
eliminate_dead_logic
if {$::env(REMOVE_ABC_BUFFERS)} {
    remove_buffers
}

# OUTLINE FROM THE NETLIST
# Utilization counts every flop as SDFHx1, since the scan swap comes right after the floorplan, plus the
# macros. Padding, taps and fill stay out of it.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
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
set target $::env(UTILIZATION_TARGET)
set needed [expr {($cell_area + $macro_area) / $target}]
utl::info FLW 901 [format "Cells %.1f um2 with %d flops as SDFHx1, macros %.1f um2, core for %.0f%% is %.1f um2" \
    $cell_area $flops $macro_area [expr {100 * $target}] $needed]

# The core width is a whole number of sites and of four-track M7 groups, so it steps by their least
# common multiple (6.912 um). The core height steps by one row. The die is exactly twice as wide as it
# is tall, and the margin to the die edge is at least 2.16 um: a whole number of rows above and below,
# and of 0.108 um (two sites, three M1 tracks) on the west side.
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set site_width [$site getWidth]
set group [expr {4 * [[$tech findLayer M7] getPitch]}]
set step $site_width
while {$step % $group != 0} {
    incr step $site_width
}
set width_step [expr {double($step) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set least_margin 2.16
set best {}
for {set columns 20} {$columns <= 60} {incr columns} {
    set core_width [expr {$columns * $width_step}]
    set rows [expr {int(round($needed / $core_width / $row_height))}]
    foreach row_count [list [expr {$rows - 1}] $rows [expr {$rows + 1}]] {
        set core_height [expr {$row_count * $row_height}]
        set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
        for {set margin_rows 8} {$margin_rows <= 40} {incr margin_rows} {
            set margin_y [expr {$margin_rows * $row_height}]
            set die_height [expr {$core_height + 2 * $margin_y}]
            set die_width [expr {2 * $die_height}]
            set margin_x [expr {floor(($die_width - $core_width) / 2 / 0.108 + 1e-6) * 0.108}]
            if {$margin_x < $least_margin} continue
            set score [list [expr {abs($utilization - $target) > 0.001}] [expr {$die_width * $die_height}]]
            if {$best eq {} || [lindex $score 0] < [lindex $best 0 0] ||
                ([lindex $score 0] == [lindex $best 0 0] && [lindex $score 1] < [lindex $best 0 1])} {
                set best [list $score $core_width $core_height $margin_x $margin_y $die_width $die_height $utilization]
            }
            break
        }
    }
}
lassign $best score core_width core_height margin_x margin_y die_width die_height utilization
if {abs($utilization - $target) > 0.005} {
    utl::error FLW 902 [format "No outline reaches %.1f%% +/- 0.5%%, best %.2f%%" [expr {100 * $target}] [expr {100 * $utilization}]]
}

utl::info FLW 903 [format "Derived die %.3f x %.3f um, core %.3f x %.3f um at (%.3f, %.3f), utilization %.2f%%" \
    $die_width $die_height $core_width $core_height $margin_x $margin_y [expr {100 * $utilization}]]

# Once the outline is frozen, DIE_AREA and CORE_AREA in the configuration take precedence.
if {[env_var_exists_and_non_empty DIE_AREA]} {
    lassign $::env(CORE_AREA) x0 y0 x1 y1
    utl::info FLW 904 [format "The configuration fixes the outline, core utilization %.2f%%" \
        [expr {100 * ($cell_area + $macro_area) / ($x1 - $x0) / ($y1 - $y0)}]]
} else {
    set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
    set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
        [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
}
