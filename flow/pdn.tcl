# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

# M9 STRAP POSITIONS
# Each M9 strap and the via stacks under it sit midway between two reserved M7 tracks. The stacks land
# on M7 with 0.110 um pads, which keep more than the M7 spacing to wires on the reserved tracks.
# Offsets count from the core edge to the strap centre.
set m7_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M7]] getGridX]
set group [expr {4 * ([lindex $m7_tracks 1] - [lindex $m7_tracks 0])}]
set midway [expr {([lindex $m7_tracks 5] - [$core xMin]) % $group + $group}]
set m9_width 0.160
set m9_pitch 5.120
set m9_offset [expr {double($midway) / $dbu}]

# M8 STRAP POSITIONS
# Each M8 strap is centred on a rail of its own net, and is narrow enough to keep the M8 spacing to the
# stack pads on the neighbouring rails of the other net. Half the pitch is an odd number of rows, so
# VSS and VDD straps alternate on their rails. No strap is left cut at the core edge.
set row_height 0.27
set m8_width 0.400
set m8_pitch [expr {38 * $row_height}]
set core_height [expr {double([$core dy]) / $dbu}]
set m8_offset [expr {10 * $row_height}]
while {fmod($core_height - $m8_offset, $m8_pitch / 2) < 1.0} {
    set m8_offset [expr {$m8_offset + 2 * $row_height}]
}

# RAILS AND M9 STRAPS
# The M9 straps are the block's supply pins. Stacks join them to the M2 rails, with no strap between.
define_pdn_grid -name core -voltage_domains {CORE} -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] \
    -pitch $m9_pitch -offset $m9_offset -starts_with GROUND
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.114 0.114}

# M8 STRAPS AND THE MACROS' M9 STRAPS
# pdngen looks for the rails' connection on the next strap layer of their own grid, and M8 runs parallel
# to them, so the M8 straps form a grid of their own. The same grid holds two more M9 straps of each net
# in every 5.12 um: VDD 0.768 um and VSS 1.792 um east of each rail strap, whole numbers of 0.256 um
# reserved-track groups, so that their stacks over the macros stay midway between reserved M7 tracks
# too. They have no stacks to the rails, so they take no routing track below M8 outside the macros,
# and they are supply pins like the others. Over a macro they triple the stacks into its M4 supply
# pins: a state bank is 8.36 um wide and met one strap of each net before, and its 2 mW dropped about
# 13 mV at its pins in our own analysis of the placed design (run R52), against 7 mV for the slice's
# 1% share of the supply; with these straps about 4 mV.
set m9_extra_offset [expr {$m9_offset + 3 * $group / double($dbu)}]
define_pdn_grid -name upper -voltage_domains {CORE} -pins {M9}
add_pdn_stripe -grid upper -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] \
    -pitch $m8_pitch -offset $m8_offset -starts_with GROUND
add_pdn_stripe -grid upper -layer M9 -width $m9_width -spacing [expr {4 * $group / double($dbu) - $m9_width}] \
    -pitch [expr {$m9_pitch / 2}] -offset $m9_extra_offset -starts_with POWER
add_pdn_connect -grid upper -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACROS
# The M9 straps over each macro drop stacks onto its M4 supply pins.
set macro_masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_masters [[$inst getMaster] getName]
    }
}
define_pdn_grid -name memories -voltage_domains {CORE} -macro -halo {2.0 2.0 2.0 2.0} \
    -cells [lsort -unique $macro_masters]
add_pdn_connect -grid memories -layers {M4 M9} -cut_pitch {0.114 0.114}
