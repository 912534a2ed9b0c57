source [file dirname [info script]]/fault.tcl
read_db $::env(FINAL_ODB)
set block [ord::get_db_block]

# die 20 um taller than at the floorplan
set die [$block getDieArea]
$die set_yhi [expr {[$die yMax] + 20 * [$block getDbUnitsPerMicron]}]
$block setDieArea $die

write_fault FINAL_ODB final_outline
