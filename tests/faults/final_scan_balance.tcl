source [file dirname [info script]]/fault.tcl
read_db $::env(FINAL_ODB)

# the hundredth flop of chain 0 moved into chain 1, past the hold buffers on both chains
set inst [lindex [chain_elements 0 100] end]
bypass $inst
insert_after [lindex [chain_elements 1 100] end] $inst
puts "fault: [$inst getName] moved from chain 0 to chain 1"

write_fault FINAL_ODB final_scan_balance
