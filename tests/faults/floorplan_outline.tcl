source [file dirname [info script]]/fault.tcl
read_db $::env(FLOORPLAN_ODB)
set block [ord::get_db_block]

# die 20 um wider to the east, so its aspect is off and placement no longer keeps it
set die [$block getDieArea]
$die set_xhi [expr {[$die xMax] + 20 * [$block getDbUnitsPerMicron]}]
$block setDieArea $die

write_fault FLOORPLAN_ODB {outline_aspect outline_kept}
