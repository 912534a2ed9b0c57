# last fixes on the routed block after the setup stage: hold in shift and functional mode at every corner;
# the flow's own constraints are not read, since their exceptions would hide the shift-mode crossings
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(SRR_HOME)/flow/eco_lib.tcl
set block [eco_read $::env(RESULTS_DIR)/6_eco_setup.odb]
source $::env(RESULTS_DIR)/6_eco_snapshot.tcl

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# the parasitics come before the constraints, because the port delays refer to the register nearest the mean
# clock arrival, which the constraints choose when they are read
eco_read_parasitics $::env(ECO_SPEF)

# slew on the routed wires. The layout stage repairs slew 10% under each limit with placement and global-route
# parasitics, and routing can take a net past the limit: R10's routed block had a BUFx10 with 62 loads at 347 ps
# against 320, beyond what the slew step's SLVT twin mends. Here the repair reads the routed block's extracted
# parasitics and aims 5% under each limit; its buffers and resized cells are legalized and routed with the hold cells
repair_design -slew_margin 5 -verbose
puts "slew after the repair on routed parasitics"
report_check_types -max_slew -violators

# delay cells for hold, as in the clock tree stage. The route after this session moves slack again: on R8 a 10 ps
# hold margin here gave +7.8 ps at FF in sign-off, and a 10 ps setup margin kept in the hold repair let setup end at
# +6.1 ps. Both repairs keep 15 ps of hold and setup; many of the scan chains' short links and of the functional
# register-to-register paths lie between 10 and 15 ps, so that on R8's block the session added 1,063 cells in place of
# 347 (106 scan inputs split, 948 shift and 9 functional hold buffers)
set eco_margin 15
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]

# shift mode: both clocks in phase, so paths into the synchronizers and along the chains need hold repair
set ::clock_tree_built 1
source $::env(SRR_HOME)/constraints/srr_shift.sdc
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so the shift constraints' scan_en = 1 would
# leave every register behind a clock gate untimed here, while sign-off times them with the clock passing: on R8
# it found 51 shift-mode hold misses (u_apb.tw_wdata into u_core_regs.access_wdata, -109 ps at SS) that this
# session had not seen. The gates' SE pins are taken as 0, so that the clock reaches those registers as gated
set gate_scan_enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == SE"]
if {[llength $gate_scan_enables] == 0} { error "no clock gate scan enable found" }
set_case_analysis 0 $gate_scan_enables
puts "clock gate scan enables taken as 0 in the shift repair: [llength $gate_scan_enables]"
set_propagated_clock [all_clocks]
puts "shift mode before repair"
report_worst_slack -min -digits 1

# the shift repair sees no functional setup, so the nets that the setup session found near their limit are kept
# from it; a scan input on such a net that misses hold first gets a delay cell of its own, which the repair can
# then lengthen, and which leaves the functional loads where they were
source $::env(RESULTS_DIR)/6_eco_critical.tcl
set protected {}
set isolated 0
foreach name $critical_nets {
  set net [get_nets -quiet $name]
  if {[llength $net] != 1} { error "net $name of the setup session not found" }
  set scan_inputs {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "SI"} { continue }
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < $eco_margin} { lappend scan_inputs $pin }
  }
  if {[llength $scan_inputs] > 0} {
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins $scan_inputs -buffer_name eco_scan_hold_$isolated \
      -net_name eco_scan_hold_net_$isolated
    incr isolated
  }
  lappend protected $net
}
puts "scan inputs split from functional nets: $isolated; nets kept from the shift repair: [llength $protected]"
if {[llength $protected] > 0} { set_dont_touch $protected }
repair_timing -hold -hold_margin $eco_margin -verbose
if {[llength $protected] > 0} { unset_dont_touch $protected }
puts "shift mode after repair"
report_worst_slack -min -digits 1

# functional mode, read over the shift constraints, which it replaces but for the reset pins' input delays
unset_case_analysis $gate_scan_enables
unset_input_delay [get_ports {core_rst_n presetn}]
source $::env(SRR_HOME)/constraints/srr_func.sdc
set_propagated_clock [all_clocks]
puts "functional mode before repair"
report_worst_slack -min -digits 1
repair_timing -hold -hold_margin $eco_margin -setup_margin $eco_margin -verbose
puts "functional mode after repair"
report_worst_slack -min -digits 1

# no setup repair here, because with both sets of constraints read it sped the reset pins' path past its shift-mode hold

set changed [eco_legalize $block $before]
puts "cells added or resized: [llength $changed]"
puts "nets routed again: [eco_unroute $block $changed]"
global_route -end_incremental

# detailed routing follows in sessions of its own (eco_route.tcl), so that a pin without access point can be
# met by routing its net again from this database
orfs_write_db $::env(RESULTS_DIR)/6_eco_placed.odb
