source $::env(SRR_HOME)/flow/cts_sram.tcl
source $::env(SRR_HOME)/flow/cts_balance.tcl
detailed_placement

# port budgets follow the built tree, so the constraints are read again with propagated clocks
set ::clock_tree_built 1
source $::env(SRR_HOME)/flow/srr.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "clock tree before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

repair_timing_helper
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
puts "clock tree after repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
