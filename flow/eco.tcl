# last fixes on the routed block: scan output buffers, the lockup latch's clock, hold in shift mode and at ff;
# the flow's own constraints are not read, since their exceptions would hide the shift-mode crossings
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(SRR_HOME)/flow/eco_lib.tcl
set block [eco_read $::env(RESULTS_DIR)/6_eco_start.odb]
puts "fill cells removed: [eco_remove_fill $block]"
set before [eco_snapshot $block]

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# scan outputs leave through a buffer, as every other port does, and the port keeps its net's name
set index 0
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} continue
  set net [$bterm getNet]
  set driver [$net getFirstOutput]
  lassign [[$driver getInst] getLocation] x y
  set inner [odb::dbNet_create $block scan_out_driver_$index]
  $driver disconnect
  $driver connect $inner
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] scan_out_buffer_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $inner
  [$buffer findITerm Y] connect $net
  incr index
}
puts "scan output buffers: $index"

# the lockup latch and one flop sit 60 to 70 um from their leaf buffer, whose slew there exceeds 60 ps:
# a clock buffer beside the latch drives them, and the leaf net keeps its other sinks
set latch [$block findInst scan_lockup_7_0]
set leaf [[$latch findITerm CLK] getNet]
set leaf_name [$leaf getName]
set leaf_driver [[[$leaf getFirstOutput] getInst] getName]
lassign [[[$leaf getFirstOutput] getInst] getLocation] bx by
set far {}
foreach iterm [$leaf getITerms] {
  if {![$iterm isInputSignal]} continue
  lassign [[$iterm getInst] getLocation] x y
  if {abs($x - $bx) + abs($y - $by) > 40 * [$block getDbUnitsPerMicron]} { lappend far $iterm }
}
lassign [$latch getLocation] x y
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL] clkbuf_lockup]
$buffer setLocation [expr {$x + 5000}] $y
$buffer setPlacementStatus PLACED
set output [odb::dbNet_create $block clkbuf_lockup_net]
$output setSigType CLOCK
foreach load $far {
  $load disconnect
  $load connect $output
}
[$buffer findITerm A] connect $leaf
[$buffer findITerm Y] connect $output
puts "lockup clock buffer drives [llength $far] pins"

# the parasitics come before the constraints, because the port delays refer to the register nearest the mean
# clock arrival, which the constraints choose when they are read
eco_read_parasitics $::env(ECO_SPEF)

# the leaf net keeps its parasitics from before the edit, with the wire to the far pins, so its other sinks are
# timed late: routed, u_echo.echo_tlast launched 12 ps earlier at FF than the stage had timed it. An early derate
# of 0.2 on the leaf buffer and its net, in place of 0.95, has it launch 19 ps earlier at FF for the repair
proc eco_leaf_derate {} {
  set_timing_derate -early -cell_delay 0.2 [get_cells $::leaf_driver]
  set_timing_derate -early -net_delay 0.2 [get_nets $::leaf_name]
}

# shift mode: both clocks in phase, so paths into the synchronizers and along the chains need hold repair
set ::clock_tree_built 1
source $::env(SRR_HOME)/constraints/srr_shift.sdc
set_propagated_clock [all_clocks]
eco_leaf_derate
puts "shift mode before repair"
report_worst_slack -min -digits 1
repair_timing -hold -hold_margin 10 -verbose

# functional mode, read over the shift constraints, which it replaces but for the reset pins' input delays
unset_input_delay [get_ports {core_rst_n presetn}]
source $::env(SRR_HOME)/constraints/srr_func.sdc
set_propagated_clock [all_clocks]
eco_leaf_derate
puts "functional mode before repair"
report_worst_slack -min -digits 1
repair_timing -hold -hold_margin 10 -verbose

# no setup repair here, because the reset pins' path would be sped up past its shift-mode hold, and functional setup is met before the stage

set changed [eco_legalize $block $before]
puts "cells added or resized: [llength $changed]"
puts "nets routed again: [eco_unroute $block $changed]"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 64 -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
