source [file dirname [info script]]/fault.tcl
read_db $::env(PLACED_ODB)

# the hundredth flop of chain 0 moved into chain 1, so the two differ by two flops
set inst [lindex [chain_elements 0 100] end]
bypass $inst
insert_after [lindex [chain_elements 1 100] end] $inst
puts "fault: [$inst getName] moved from chain 0 to chain 1"

write_fault PLACED_ODB scan_balance
