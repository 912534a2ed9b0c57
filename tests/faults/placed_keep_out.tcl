source [file dirname [info script]]/fault.tcl
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]

# the first flop of chain 0 moved into the keep-out west of B0
set box [[macro b0] getBBox]
set inst [lindex [chain_elements 0 1] 0]
set row [[[lindex [$block getRows] 0] getSite] getHeight]
set y [expr {([$box yMin] + [$box yMax]) / 2 / $row * $row}]
$inst setLocation [expr {[$box xMin] - [$block getDbUnitsPerMicron]}] $y
puts "fault: [$inst getName] at [$inst getLocation]"

write_fault PLACED_ODB keep_outs
