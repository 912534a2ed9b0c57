# clk_core insertion delay and skew over every flop and macro clock pin, one session a corner
# env: CLOCK_ODB, CLOCK_CORNER (slow or fast), CLOCK_SPEF (optional; placement estimate without it), CLOCK_REPORT (optional)

foreach name {CLOCK_ODB CLOCK_CORNER} {
  if {![info exists ::env($name)]} {
    puts "clock_tree: FAIL, $name is not set"
    exit 1
  }
}
set corner $::env(CLOCK_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set flavor [dict get {slow SS fast FF} $corner]

foreach lib [glob $platform/lib/NLDM/*_LVT_${flavor}_nldm_*.lib* $platform/lib/NLDM/*_SLVT_${flavor}_nldm_*.lib* $platform/lib/NLDM/fakeram7_2048x39.lib $platform/lib/NLDM/fakeram7_256x256.lib] {
  read_liberty $lib
}
read_db $::env(CLOCK_ODB)
set buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf_* [$inst getName]]} { incr buffers }
}
if {$buffers == 0} {
  puts "clock_tree: FAIL, the database has no clock tree"
  exit 1
}

source $::env(SRR_HOME)/constraints/srr_func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

source $::env(SRR_HOME)/flow/clock_arrival.tcl

# sinks: flop clock pins and the macros' clk pins
sta::worst_slack_cmd max
set sinks {}
foreach pin [sta::all_registers -clock_pins] {
  set master [[[$pin instance] cell] name]
  if {[string match DFF* $master] || [string match SDF* $master]} { lappend sinks $pin }
}
set macros 0
foreach inst [get_cells -hierarchical *] {
  if {[string match fakeram7_* [[$inst cell] name]]} {
    lappend sinks [get_pins -of_objects $inst -filter "name == clk"]
    incr macros
  }
}

set latencies {}
set other 0
foreach pin $sinks {
  set times [clock_arrivals $pin]
  if {[dict exists $times clk_core]} {
    lappend latencies [list [dict get $times clk_core] [get_full_name $pin]]
  } elseif {[dict exists $times pclk]} {
    incr other
  } else {
    puts "clock_tree: FAIL, no clock arrives at [get_full_name $pin]"
    exit 1
  }
}
if {[llength $latencies] == 0 || $macros != 7} {
  puts "clock_tree: FAIL, [llength $latencies] clk_core sinks and $macros macros found"
  exit 1
}

set latencies [lsort -real -index 0 $latencies]
set earliest [lindex $latencies 0]
set latest [lindex $latencies end]
set insertion [lindex $latest 0]
set skew [expr {$insertion - [lindex $earliest 0]}]
set macro_times {}
foreach item $latencies {
  if {[string match */clk [lindex $item 1]] && [string match *u_* [lindex $item 1]]} {
    set name [lindex $item 1]
    set cell [[[get_pins $name] instance] cell]
    if {[string match fakeram7_* [$cell name]]} { lappend macro_times [format "%s %.1f" $name [lindex $item 0]] }
  }
}

puts [format "corner %s, %d clk_core sinks (%d macros), %d pclk sinks" $corner [llength $latencies] $macros $other]
puts [format "earliest %.1f ps at %s" [lindex $earliest 0] [lindex $earliest 1]]
puts [format "latest   %.1f ps at %s" [lindex $latest 0] [lindex $latest 1]]
puts "macro clock pins: [join $macro_times {, }]"
set flop_times {}
foreach item $latencies {
  if {![string match */clk [lindex $item 1]]} { lappend flop_times [lindex $item 0] }
}
puts [format "flops: earliest %.1f ps, latest %.1f ps, mean %.1f ps" [lindex $flop_times 0] [lindex $flop_times end] \
  [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$flop_times]] / [llength $flop_times]}]]
foreach item [concat [lrange $latencies 0 4] [lrange $latencies end-4 end]] {
  puts [format "  %.1f %s" {*}$item]
}
set passed [expr {$insertion <= 350.0 && $skew <= 80.0}]
set verdict [format "clock_tree %s: %s, insertion %.1f ps (at most 350), skew %.1f ps (at most 80)" \
  $corner [expr {$passed ? "PASS" : "FAIL"}] $insertion $skew]
puts $verdict
if {[info exists ::env(CLOCK_REPORT)]} {
  set file [open $::env(CLOCK_REPORT) w]
  puts $file $verdict
  close $file
}
exit [expr {!$passed}]
