# expect: FAULT shift: chain 6 scan_out\[6\] known from cycle [0-9]+, a chain of [0-9]+ flops
# one flop of chain 6 bypassed, so the chain is one flop short
source [file join [file dirname [info script]] .. sim_faults.tcl]

set flop [chain_flop 6 200]
set next [chain_flop 6 201]
set input [[$flop findITerm SI] getNet]
set next_input [$next findITerm SI]
$next_input disconnect
$next_input connect $input
