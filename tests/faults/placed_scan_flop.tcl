source [file dirname [info script]]/fault.tcl
read_db $::env(PLACED_ODB)

# the hundredth flop of chain 0 left out of the chain and made a plain flop again
set inst [lindex [chain_elements 0 100] end]
bypass $inst
regexp {^SDFHx([0-9])_ASAP7_75t_(.*)$} [[$inst getMaster] getName] -> drive flavour
set plain [remake $inst DFFHQNx${drive}_ASAP7_75t_$flavour]
puts "fault: [$plain getName] is a [[$plain getMaster] getName]"

write_fault PLACED_ODB scan_flops
