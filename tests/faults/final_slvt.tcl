source [file dirname [info script]]/fault.tcl
read_db $::env(FINAL_ODB)

swap_to_slvt

write_fault FINAL_ODB final_slvt_share
