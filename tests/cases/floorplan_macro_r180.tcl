# MACRO TURNED R180
# The floorplan check must reject this database.
read_db $::env(PLACED_ODB)
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R180
        $inst setPlacementStatus FIRM
        puts "Turned [$inst getName] to R180"
        break
    }
}
write_db $::env(REJECTED_ODB)
