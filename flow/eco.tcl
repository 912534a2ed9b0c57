# last fixes on the routed block: scan output buffers, the lockup latch's clock, hold in shift mode and at ff
# the flow's own constraints are not read, since their exceptions would hide the shift-mode crossings
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_eco_start.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set spef $::env(ECO_SPEF)

# fill is placed again at the end
set fill {}
foreach inst [$block getInsts] {
  if {[string match FILLER_* [$inst getName]]} { lappend fill $inst }
}
foreach inst $fill {
  odb::dbInst_destroy $inst
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# a buffer of the given master on a net, driving the loads given, at a location in dbu
proc add_buffer {net master name loads x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType [$net getSigType]
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
}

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

# the lockup latch and one flop sit 60 to 70 um from their leaf buffer, whose slew there exceeds 60 ps
set latch [$block findInst scan_lockup_7_0]
set latch_net [[$latch findITerm CLK] getNet]
lassign [[[$latch_net getFirstOutput] getInst] getLocation] bx by
set far {}
foreach iterm [$latch_net getITerms] {
  if {![$iterm isInputSignal]} continue
  lassign [[$iterm getInst] getLocation] x y
  if {abs($x - $bx) + abs($y - $by) > 40 * [$block getDbUnitsPerMicron]} { lappend far $iterm }
}
lassign [$latch getLocation] x y
add_buffer $latch_net BUFx4_ASAP7_75t_SL clkbuf_lockup $far [expr {$x + 5000}] $y
puts "lockup clock buffer drives [llength $far] pins"

# shift mode: both clocks in phase, so paths into the synchronizers and along the chains need hold repair
set ::clock_tree_built 1
source $::env(SRR_HOME)/constraints/srr_shift.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $spef
read_spef -corner fast $spef
puts "shift mode before repair"
report_worst_slack -min -digits 1
repair_timing -hold -hold_margin 10 -verbose

# functional mode, read over the shift constraints, which it replaces but for the reset pins' input delays
unset_input_delay [get_ports {core_rst_n presetn}]
source $::env(SRR_HOME)/constraints/srr_func.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $spef
read_spef -corner fast $spef
puts "functional mode before repair"
report_worst_slack -min -digits 1
repair_timing -hold -hold_margin 10 -verbose

# no setup repair here, because the reset pins' path would be sped up past its shift-mode hold, and functional setup is met before the stage

# only new and resized cells move
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "cells added or resized: [llength $changed]"

# wires of every net on a changed cell are routed again
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set nets [$net getName] $net }
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "nets routed again: [dict size $nets]"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 64 -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
