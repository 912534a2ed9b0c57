source [file dirname [info script]]/fault.tcl
read_db $::env(FLOORPLAN_ODB)
set block [ord::get_db_block]

# every other logic cell removed
set index 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  if {[incr index] % 2} {
    odb::dbInst_destroy $inst
  }
}

write_fault FLOORPLAN_ODB utilization
