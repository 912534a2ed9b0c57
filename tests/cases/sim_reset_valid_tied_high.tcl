# expect: VIOLATION .* echo_tvalid is 1 during reset
# echo_tvalid driven high, as if its gating by the core reset were lost
source [file join [file dirname [info script]] .. sim_faults.tcl]

set net [[[fault_block] findBTerm echo_tvalid] getNet]
foreach iterm [$net getITerms] {
  if {[$iterm isOutputSignal]} {
    $iterm disconnect
  }
}
set tie [odb::dbInst_create [fault_block] [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_L] fault_tie_echo_tvalid_cell]
[$tie findITerm H] connect $net
