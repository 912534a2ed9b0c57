source [file dirname [info script]]/fault.tcl
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]

# the keep-out west of B0 removed
set box [[macro b0] getBBox]
set removed 0
foreach blockage [$block getBlockages] {
  if {[[$blockage getBBox] xMax] == [$box xMin]} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
if {$removed != 1} {
  error "fault: $removed keep-outs found west of B0"
}

write_fault PLACED_ODB keep_outs
