source [file dirname [info script]]/fault.tcl
read_db $::env(PLACED_ODB)

swap_to_slvt

write_fault PLACED_ODB slvt_share
