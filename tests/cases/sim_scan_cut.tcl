# expect: FAULT shift: chain 3 scan_out\[3\] known never
# one scan connection cut in the middle of chain 3
source [file join [file dirname [info script]] .. sim_faults.tcl]

[[chain_flop 3 400] findITerm SI] disconnect
