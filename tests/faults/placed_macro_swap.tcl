source [file dirname [info script]]/fault.tcl
read_db $::env(PLACED_ODB)

# B0 and B1 trade places and keep their orientations, so their pins face away from channel A
set west [macro b0]
set east [macro b1]
set west_corner [$west getLocation]
set east_corner [$east getLocation]
foreach {inst corner} [list $west $east_corner $east $west_corner] {
  $inst setPlacementStatus PLACED
  $inst setLocation {*}$corner
  $inst setPlacementStatus FIRM
}

write_fault PLACED_ODB macro_placement
