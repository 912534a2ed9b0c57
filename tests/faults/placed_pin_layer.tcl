source [file dirname [info script]]/fault.tcl
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]

# echo_tvalid kept in place, on M6
set bterm [$block findBTerm echo_tvalid]
set pin [lindex [$bterm getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin [[ord::get_db_tech] findLayer M6] {*}$rect
$pin setPlacementStatus PLACED

write_fault PLACED_ODB pin_layers
