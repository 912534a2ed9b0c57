source [file dirname [info script]]/fault.tcl
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]

# core one row lower at the top than at the floorplan
set core [$block getCoreArea]
$core set_yhi [expr {[$core yMax] - 270}]
$block setCoreArea $core

write_fault PLACED_ODB outline_kept
