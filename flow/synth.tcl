# the flow's synthesis, with the cones that the critical units read mapped for delay and the rest of the logic
# mapped for area beforehand. abc maps only the generic gates that are selected, so the second run leaves the
# first one's cells alone
proc abc {args} {
  set script_index [expr {[lsearch -exact $args -script] + 1}]
  set area_args [lreplace $args $script_index $script_index $::env(SYNTH_AREA_SCRIPT)]

  set names {}
  foreach unit $::env(SYNTH_DELAY_UNITS) {
    lappend names w:$unit.*
    if {[llength $names] > 1} { lappend names %u }
  }
  yosys select -set delay_cones {*}$names %cie*
  yosys select -set area_gates {t:$_*} @delay_cones %d
  yosys tee -o $::env(REPORTS_DIR)/synth_area_gates.txt select -count @area_gates

  yosys abc {*}$area_args @area_gates
  yosys abc {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
