source [file dirname [info script]]/fault.tcl
read_db $::env(FINAL_ODB)

# two 2048x39 macros lost, about 12 points of the core
odb::dbInst_destroy [macro b0]
odb::dbInst_destroy [macro tw]

write_fault FINAL_ODB final_utilization
