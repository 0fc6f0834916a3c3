# PLACEMENT PADDING
# One site on each side of every cell with five or more signal pins, every scan flop and every clock gate.
# The padding lives in the placer's session only, so every stage that legalizes sets it again.
set padded {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] ne "CORE"} continue
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals >= 5 || [regexp {^(SDF|ICG)} [$master getName]]} {
            lappend padded [$master getName]
        }
    }
}
set_placement_padding -masters $padded -left 1 -right 1
utl::info FLW 970 "Padding one site each side of [llength $padded] masters"
