source [file dirname [info script]]/fault.tcl
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]

# echo_tvalid moved from the east edge to the north edge, above B2
set bterm [$block findBTerm echo_tvalid]
odb::dbBPin_destroy [lindex [$bterm getBPins] 0]
set pin [odb::dbBPin_create $bterm]
set top [[$block getDieArea] yMax]
set x [expr {[[[macro b2] getBBox] xMin] + 12}]
odb::dbBox_create $pin [[ord::get_db_tech] findLayer M5] $x [expr {$top - 192}] [expr {$x + 24}] $top
$pin setPlacementStatus PLACED

write_fault PLACED_ODB pin_sides
