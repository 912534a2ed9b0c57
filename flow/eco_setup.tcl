# setup on the routed block, in a session of its own with only the functional constraints, since the shift
# constraints read after them would keep the functional exceptions on the reset pins and the crossings
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(SRR_HOME)/flow/eco_lib.tcl
set block [eco_read $::env(RESULTS_DIR)/6_eco_start.odb]
puts "fill cells removed: [eco_remove_fill $block]"

# the cells as routed, for the hold stage that legalizes and routes every change of both
set file [open $::env(RESULTS_DIR)/6_eco_snapshot.tcl w]
puts $file [list set before [eco_snapshot $block]]
close $file

# the global router tracks the nets of swapped cells, which the hold stage then routes again
source $::env(FASTROUTE_TCL)
global_route -start_incremental

eco_read_parasitics $::env(ECO_SPEF)
set ::clock_tree_built 1
source $::env(SRR_HOME)/constraints/srr_func.sdc
set_propagated_clock [all_clocks]
puts "functional mode before setup repair"
report_worst_slack -max -digits 1

# routing took about 7 ps from the lane product paths that global routing had left at 0; threshold swaps and
# upsizing only, so that no net needs new wires beyond the pins of the changed cells
repair_timing -setup -setup_margin 10 -skip_buffering -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
puts "functional mode after setup repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# nets on functional paths within 100 ps of their setup limit, which the hold stage's shift-mode repair leaves
# unbuffered, since it reads only the shift constraints: on R7b it put a delay cell (83 ps at SS) ahead of a buffer
# that fed a scan input and the functional cone of u_dft.u_pass.u_output.base[11] alike
set critical {}
foreach net [get_nets *] {
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set slack [get_property $driver slack_max]
    if {[string is double -strict $slack] && $slack < 100} {
      lappend critical [get_full_name $net]
      break
    }
  }
}
# input ports drive nets of their own name (get_ports -of_objects on a net stops the session)
foreach port [all_inputs] {
  set slack [get_property $port slack_max]
  set net [get_nets -quiet [get_full_name $port]]
  if {[llength $net] == 1 && [string is double -strict $slack] && $slack < 100} {
    lappend critical [get_full_name $net]
  }
}
set file [open $::env(RESULTS_DIR)/6_eco_critical.tcl w]
puts $file [list set critical_nets $critical]
close $file
puts "nets within 100 ps of their functional setup limit: [llength $critical]"

orfs_write_db $::env(RESULTS_DIR)/6_eco_setup.odb
