source $::env(SRR_HOME)/flow/cts_sram.tcl
source $::env(SRR_HOME)/flow/cts_reach.tcl
source $::env(SRR_HOME)/flow/cts_balance.tcl
source $::env(SRR_HOME)/flow/scan_reorder.tcl
detailed_placement

# port budgets follow the built tree, so the constraints are read again with propagated clocks
set ::clock_tree_built 1
source $::env(SRR_HOME)/flow/srr.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "clock tree before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

repair_timing_helper -setup

# the platform bars every *xp* cell, the delay cells too. Freed for hold alone, one HB4xp67 stands for two
# to three BUFx2. From one tree of this block, hold repair took 2,807 cells with them and 6,186 without,
# which still left 31 ps unrepaired
set hold_cells [get_lib_cells HB*xp67_ASAP7_75t_L]
unset_dont_use $hold_cells
repair_timing_helper -hold
set_dont_use $hold_cells
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
puts "clock tree after repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
