# read in sta with CHECK_LABEL, CHECK_CORNER (ss or ff), CHECK_WORK, CHECK_NETLIST, CHECK_SPEF, CHECK_SDC, CHECK_LIBERTY and CHECK_SIGNOFF (sign-off's sta.tsv) set
set label [expr {[info exists ::env(CHECK_LABEL)] ? $::env(CHECK_LABEL) : "?"}]
proc fail {text} {
  puts "check_sdc $::label: FAIL, $text"
  exit 1
}
foreach name {CHECK_CORNER CHECK_WORK CHECK_NETLIST CHECK_SPEF CHECK_SDC CHECK_LIBERTY CHECK_SIGNOFF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach file [concat $::env(CHECK_NETLIST) $::env(CHECK_SPEF) $::env(CHECK_SDC) $::env(CHECK_LIBERTY) $::env(CHECK_SIGNOFF)] {
  if {![file exists $file]} {
    fail "no $file"
  }
}
# the views' constraints reproduce sign-off's port slacks to within 0.000 ps (R8, R9); a limit of 1 ps let the fault
# case with the two corners' clk_core reference registers exchanged pass on R9, whose arrivals at SS lie 0.9 ps apart
set limit_ps 0.1

# stand-alone text: no sourced file, no helper call, a reason beside every exception
set file [open $::env(CHECK_SDC)]
set lines [split [read $file] "\n"]
close $file
set number 0
foreach line $lines {
  incr number
  if {[regexp {^\s*source\s|at_mean_arrival|mean_clock_arrival|/opt/signoff} $line]} {
    fail "line $number of the constraints still needs the sign-off installation: $line"
  }
  if {[regexp {^\s*(set_case_analysis|set_false_path|set_multicycle_path|set_max_delay|set_min_delay|set_disable_timing|set_clock_groups)\s} $line]} {
    set above [string trim [lindex $lines $number-2]]
    set below [string trim [lindex $lines $number]]
    set first $number
    while {$first > 1 && [regexp {^\s*set_case_analysis\s} [lindex $lines $first-2]]} {
      incr first -1
    }
    set heading [string trim [lindex $lines $first-2]]
    if {![string match "#*" $above] && ![string match "#*" $below] && ![string match "#*" $heading]} {
      fail "line $number of the constraints has no reason beside it: $line"
    }
  }
}

source [file dirname [info script]]/views_liberty.tcl
read_views_liberty $::env(CHECK_LIBERTY) $::env(CHECK_WORK)/liberty
read_verilog $::env(CHECK_NETLIST)
link_design srr
read_spef $::env(CHECK_SPEF)

# every warning while the constraints are read is an object that matches nothing or a command that did not take
set srr_corner $::env(CHECK_CORNER)
set warnings {}
sta::redirect_string_begin
set failed [catch {read_sdc $::env(CHECK_SDC)} message]
set text [sta::redirect_string_end]
puts -nonewline $text
foreach line [split $text "\n"] {
  if {[regexp -nocase {warning|error} $line]} {
    lappend warnings $line
  }
}
if {$failed} {
  fail "read_sdc stopped at '$message' after [llength $warnings] warnings, first: [lindex $warnings 0]"
}
if {[llength $warnings]} {
  fail "[llength $warnings] warnings while reading the constraints, first: [lindex $warnings 0]"
}

# as sign-off times
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# an endpoint or input that check_setup lists must still be bounded, as the resets are by set_max_delay
proc timed {paths} {
  foreach path $paths {
    if {abs([$path slack]) < 1e-3} {
      return 1
    }
  }
  return 0
}
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -no_input_delay -loops -generated_clocks
set text [sta::redirect_string_end]
set kind ""
foreach line [split $text "\n"] {
  if {[string trim $line] eq ""} continue
  if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> kind]} continue
  set name [string trim $line]
  if {$kind in {"unconstrained endpoint" "unconstrained endpoints"}} {
    set object [expr {[string first / $name] < 0 ? [get_ports $name] : [get_pins $name]}]
    if {[timed [sta::find_timing_paths -to $object -path_delay max]]} continue
  } elseif {$kind in {"input port missing set_input_delay" "input ports missing set_input_delay"}} {
    if {[timed [sta::find_timing_paths -from [get_ports $name] -path_delay max]]} continue
  }
  puts $text
  fail "check_setup: $kind $name"
}
report_parasitic_annotation

# worst path at each endpoint, as sign-off lists them
proc port_name {name} {
  expr {[string first / $name] < 0 ? $name : ""}
}
proc group {port} {
  switch -regexp -- $port {
    {^cw_} { return codeword }
    {^chan_} { return channel }
    {^grid_} { return grid }
    {^echo_} { return echo }
    {^scan_} { return scan }
    {^(core_rst_n|presetn)$} { return reset }
    {^(p|irq)} { return apb }
    default { return other }
  }
}
proc keep {table side role slack end start} {
  upvar $table rows
  set port [port_name $end]
  if {$port eq ""} {
    set port [port_name $start]
  }
  set key [list $side $role $end]
  if {![info exists rows($key)] || $slack < [lindex $rows($key) 0]} {
    set rows($key) [list $slack $port]
  }
}

foreach side {max min} {
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000] {
    set start [get_full_name [get_property $end startpoint]]
    keep ours $side [$end check_role] [expr {[$end slack] * 1e9}] [get_full_name [$end pin]] $start
  }
}

set file [open $::env(CHECK_SIGNOFF)]
foreach line [split [read $file] "\n"] {
  set fields [split $line "\t"]
  if {[lindex $fields 0] ne "slack"} continue
  lassign $fields - side role - slack end start
  keep theirs $side $role $slack $end $start
}
close $file
if {![array size theirs]} {
  fail "$::env(CHECK_SIGNOFF) lists no slack"
}

# endpoints at which either side's worst path starts or ends at a port
set keys {}
foreach key [lsort -unique [concat [array names ours] [array names theirs]]] {
  if {([info exists ours($key)] && [lindex $ours($key) 1] ne "") || ([info exists theirs($key)] && [lindex $theirs($key) 1] ne "")} {
    lappend keys $key
  }
}
foreach key $keys {
  lassign $key side role end
  if {![info exists ours($key)]} {
    fail "sign-off times $role at $end, these constraints do not"
  }
  if {![info exists theirs($key)]} {
    fail "these constraints time $role at $end, sign-off does not"
  }
  set port [lindex $ours($key) 1]
  if {$port eq ""} {
    set port [lindex $theirs($key) 1]
  }
  set difference [expr {([lindex $ours($key) 0] - [lindex $theirs($key) 0]) * 1000.0}]
  set name "[expr {$side eq "max" ? "setup" : "hold"}] [group $port]"
  if {![info exists largest($name)] || abs($difference) > abs($largest($name))} {
    set largest($name) $difference
    set where($name) "$role at $end"
  }
  incr count($name)
}
set worst 0.0
foreach name [lsort [array names largest]] {
  puts [format "check_sdc %s: %-14s %4d paths, largest difference %+.3f ps (%s)" $label $name $count($name) $largest($name) $where($name)]
  set worst [expr {max($worst, abs($largest($name)))}]
}
if {$worst > $limit_ps} {
  fail [format "port slacks differ from sign-off's by up to %.3f ps, more than %.1f ps" $worst $limit_ps]
}
puts [format "check_sdc %s: PASS, %d port paths within %.3f ps of sign-off" $label [llength $keys] $worst]
