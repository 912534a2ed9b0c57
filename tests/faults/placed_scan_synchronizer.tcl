source [file dirname [info script]]/fault.tcl
read_db $::env(PLACED_ODB)

# the first stage of the acknowledge synchronizer on pclk made a scan flop at the end of chain 7, which ends on pclk
set stage [find_inst u_apb.u_acknowledge_sync.stage1*]
set last [lindex [chain_elements 7 100000] end]
regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [[$stage getMaster] getName] -> drive flavour
set stage [remake $stage SDFHx${drive}_ASAP7_75t_$flavour]
[$stage findITerm SE] connect [[$last findITerm SE] getNet]
insert_after $last $stage
puts "fault: [$stage getName] follows [$last getName]"

write_fault PLACED_ODB scan_synchronizers
