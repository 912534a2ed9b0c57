# expect: VIOLATION .* grid_tready is x after reset
# the grid_tready register loses its data input, so its reset never reaches the port
source [file join [file dirname [info script]] .. sim_faults.tcl]

[[port_register grid_tready] findITerm D] disconnect
