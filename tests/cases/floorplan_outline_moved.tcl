# OUTLINE DERIVED AGAIN
# The die and core of a derived outline (363.960 x 181.980 um, still twice as wide as tall) in place of
# the one fixed at the RTL freeze. The floorplan check must reject this database.
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
$block setDieArea [odb::new_Rect 0 0 [expr {round(363.960 * $dbu)}] [expr {round(181.980 * $dbu)}]]
puts "Die set to 363.960 x 181.980 um"
write_db $::env(REJECTED_ODB)
