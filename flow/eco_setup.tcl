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
# upsizing only, so that no net needs new wires beyond the pins of the changed cells. The margin is 15 ps, since the
# ECO's route moves slack again: on R8 this session ended at +10.3 ps and sign-off read +6.1 ps on the routed result
set eco_margin 15
repair_timing -setup -setup_margin $eco_margin -skip_buffering -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
puts "functional mode after setup repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# an endpoint still short of the margin whose register can take a later clock gets a delay buffer of its own
# ahead of its clock pin (about 25 ps at SS, as the tree's balancing buffers): on R8 the DFT port's write word
# registers, clocked through the port's gate at 282 ps, took carry chains launched by twiddle multiply registers at
# 347 ps. The register's own hold must leave 40 ps for it (the buffer at SS and the hold stage's 15 ps margin; the
# buffer is faster at FF), and the setup of the paths that it launches 45 ps
set skew_master BUFx4_ASAP7_75t_L
set skewed 0
set dbu [$block getDbUnitsPerMicron]
# the endpoints are taken by name first, since a later timing query frees the path objects
set endpoints [lmap path_end [find_timing_paths -path_delay max -slack_max $eco_margin -group_path_count 100 -endpoint_path_count 1] {
  get_full_name [get_property $path_end endpoint]
}]
foreach endpoint_name $endpoints {
  set endpoint [get_pins $endpoint_name]
  set cell [get_cells -of_objects $endpoint]
  set name [get_full_name $cell]
  set clock_pin [get_pins -quiet $name/CLK]
  set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
  if {[llength $clock_pin] != 1 || [llength $outputs] == 0} { continue }
  set hold [get_property $endpoint slack_min]
  set launched [tcl::mathfunc::min {*}[lmap pin $outputs {
    set slack [get_property $pin slack_max]
    expr {[string is double -strict $slack] ? $slack : 1e9}
  }]]
  set setup [get_property $endpoint slack_max]
  if {![string is double -strict $hold] || $hold < 40 || $launched < 45} {
    puts "no clock delay for $name: setup [format %.1f $setup], hold [format %.1f $hold], launched [format %.1f $launched] ps"
    continue
  }
  set inst [sta::sta_to_db_inst $cell]
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell $skew_master -load_pins $clock_pin -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clkbuf_eco_skew_$skewed -net_name clknet_eco_skew_$skewed
  puts "clock delay for $name: setup [format %.1f $setup], hold [format %.1f $hold], launched [format %.1f $launched] ps"
  incr skewed
}
puts "registers given a clock delay: $skewed"
if {$skewed > 0} {
  puts "functional mode after clock delays"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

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
