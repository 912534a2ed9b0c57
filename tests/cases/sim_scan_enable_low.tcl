# expect: FAULT shift: chain 5 scan_out\[5\] (differs|unknown)
# one flop of chain 5 with its scan enable tied low, so it takes functional data during shift
source [file join [file dirname [info script]] .. sim_faults.tcl]

set enable [[chain_flop 5 300] findITerm SE]
$enable disconnect
$enable connect [tie_net LO scan_enable]
