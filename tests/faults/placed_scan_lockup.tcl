source [file dirname [info script]]/fault.tcl
read_db $::env(PLACED_ODB)

# the chain closed over its lockup latch
set latch [lockup_latch]
bypass $latch
puts "fault: [$latch getName] bypassed"

write_fault PLACED_ODB scan_lockup
