# expect: VIOLATION .* echo_tvalid is x after reset
# the echo port registers' clock gate never opens, so the echo valid register keeps its unknown start value,
# as it would if the gate were not forced open in reset while echo_tready is low
source [file join [file dirname [info script]] .. sim_faults.tcl]

set gate [fault_inst u_echo.u_stall.u_gate.u_icg]
set enable [$gate findITerm ENA]
$enable disconnect
$enable connect [tie_net LO echo_gate]
