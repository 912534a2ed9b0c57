source [file dirname [info script]]/fault.tcl
read_db $::env(PLACED_ODB)

# B0 turned to R180 on its own footprint, so its pins face west and its read data the north edge
set inst [macro b0]
set box [$inst getBBox]
set corner [list [$box xMin] [$box yMin]]
$inst setPlacementStatus PLACED
$inst setOrient R180
$inst setLocation {*}$corner
$inst setPlacementStatus FIRM

write_fault PLACED_ODB {macro_orientation macro_placement}
