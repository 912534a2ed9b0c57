source [file dirname [info script]]/fault.tcl
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]

# a strap on M5 for the signal net of echo_tvalid
set net [[$block findBTerm echo_tvalid] getNet]
set swire [odb::dbSWire_create $net ROUTED]
set box [[lindex [[$block findBTerm echo_tvalid] getBPins] 0] getBBox]
odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M5] [expr {[$box xMin] - 5000}] [$box yMin] [expr {[$box xMin] - 4880}] [expr {[$box yMin] + 5000}] STRIPE

write_fault PLACED_ODB power_mesh
