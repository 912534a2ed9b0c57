# last step of the ECO stage, on the routed block: a net whose loads come within 2% of their slew
# limit at any corner, with the block's own extracted parasitics, gets its driver swapped to the SLVT cell of the same
# footprint, which needs no new wires. On R9 the ECO route (every signal net routed again) left the 119 loads of
# net11927 (BUFx10 place11928) at 320.7 ps against 320 ps at FF in sign-off; the SLVT buffer takes them to 317.4 ps
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(SRR_HOME)/flow/eco_lib.tcl
set block [eco_read $::env(RESULTS_DIR)/6_1_fill.odb]

# the extraction runs in a session of its own (ECO_SLEW_STEP=extract) that writes no database, since extract_parasitics
# orders the wires of every net in the database: on R9 a database written after it carried short M2 segments that the
# GDS lost (sign-off's gds/wires, 6 wires and vias on M2)
set spef $::env(RESULTS_DIR)/6_eco_slew.spef
switch $::env(ECO_SLEW_STEP) {
  extract {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    exit
  }
  swap {
    if {![file exists $spef]} { error "eco_slew: no $spef, which the extract step writes" }
  }
  default {
    error "eco_slew: ECO_SLEW_STEP must be extract or swap"
  }
}
eco_read_parasitics $spef

set ::clock_tree_built 1
source $::env(SRR_HOME)/constraints/srr_func.sdc
set_propagated_clock [all_clocks]

# the Liberty limit of every ASAP7 cell and macro pin is 320 ps; pins over the limit less the margin are reported by
# report_check_types, whose lines are read one by one, and a line that does not parse stops the session
set limit 320.0
set margin 2.0
set threshold [expr {$limit * (100.0 - $margin) / 100.0}]
proc slew_pins {threshold} {
  set_max_transition $threshold [current_design]
  set text [sta::capture_report {report_check_types -max_slew -violators -digits 3}]
  set pins {}
  foreach line [split $text "\n"] {
    if {[string trim $line] eq "" || [regexp {^(max slew|Pin\s+Limit|-+$)} [string trim $line]]} { continue }
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)$} [string trim $line] -> pin limit slew slack]} {
      error "eco_slew: line not read: $line"
    }
    dict set pins $pin $slew
  }
  return $pins
}
if {[info commands sta::capture_report] eq ""} {
  proc sta::capture_report {script} {
    set file [file join $::env(RESULTS_DIR) 6_eco_slew.rpt]
    uplevel 1 [list {*}$script > $file]
    set handle [open $file]
    set text [read $handle]
    close $handle
    return $text
  }
}

set pins [slew_pins $threshold]
puts "pins within $margin% of the $limit ps slew limit: [dict size $pins]"
set drivers {}
dict for {name slew} $pins {
  set pin [get_pins $name]
  if {[get_property $pin direction] eq "output"} {
    set driver $pin
  } else {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  }
  if {[llength $driver] != 1} { error "eco_slew: no single driver for $name" }
  dict lappend drivers [get_full_name [get_cells -of_objects $driver]] "$name [format %.1f $slew]"
}
set swapped 0
set left 0
dict for {cell loads} $drivers {
  set inst [$block findInst $cell]
  set master [[$inst getMaster] getName]
  set twin [regsub {_ASAP7_75t_[LR]$} $master _ASAP7_75t_SL]
  set twin_master [[ord::get_db] findMaster $twin]
  if {$twin eq $master || $twin_master eq "NULL"} {
    puts "no SLVT twin for $cell ($master), [llength $loads] pins: [lrange $loads 0 2]"
    incr left
    continue
  }
  replace_cell [get_cells $cell] $twin
  puts "swapped $cell $master to $twin, [llength $loads] pins, worst [lindex [lsort -real -decreasing -index 1 $loads] 0]"
  incr swapped
}
puts "drivers swapped to SLVT: $swapped; drivers left: $left"

set after [slew_pins $threshold]
puts "pins within $margin% of the slew limit after the swaps: [dict size $after]"
dict for {name slew} $after { puts "  $name [format %.1f $slew] ps" }
set over [slew_pins $limit]
puts "pins over the slew limit after the swaps: [dict size $over]"
set_max_transition $limit [current_design]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
if {[dict size $over] > 0} { error "eco_slew: [dict size $over] pins over the slew limit remain" }

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
