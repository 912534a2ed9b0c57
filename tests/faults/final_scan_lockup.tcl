source [file dirname [info script]]/fault.tcl
read_db $::env(FINAL_ODB)

# the chain closed over its lockup latch, past the hold buffers around it
set latch [lockup_latch]
bypass $latch
puts "fault: [$latch getName] bypassed"

write_fault FINAL_ODB final_scan_lockup
