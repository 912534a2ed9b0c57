source [file dirname [info script]]/fault.tcl
read_db $::env(PLACED_ODB)

# the hundredth flop of chain 0 left out of the chain
set inst [lindex [chain_elements 0 100] end]
bypass $inst
puts "fault: [$inst getName] left out of chain 0"

write_fault PLACED_ODB scan_chains
