# first ECO round on the routed block: buffers at the scan outputs and a clock buffer for the lockup latch,
# routed and extracted, so that the hold repair of the second round times the edited nets as they are built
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
set edited {}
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

set changed [eco_legalize $block $before]
puts "cells added: [llength $changed]"
puts "nets routed again: [eco_unroute $block $changed]"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_edit_drc.rpt -droute_end_iter 64 -verbose 1

# parasitics of the edited block, for the second round
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_eco_edit.spef
orfs_write_db $::env(RESULTS_DIR)/6_eco_edit.odb
