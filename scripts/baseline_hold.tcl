# hold buffers by the endpoint they serve, and the port registers' clock arrival against the reference register, at one corner
# run as: BASELINE_ODB=... BASELINE_SPEF=... BASELINE_CORNER=SS|TT|FF BASELINE_REPORT=... SRR_HOME=... openroad -exit -no_splash scripts/baseline_hold.tcl
foreach name {BASELINE_ODB BASELINE_SPEF BASELINE_CORNER BASELINE_REPORT SRR_HOME FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "baseline_hold: $name is not set"
  }
}
foreach name {BASELINE_ODB BASELINE_SPEF} {
  if {![file isfile $::env($name)]} { error "baseline_hold: $name names no file: $::env($name)" }
}
set corner $::env(BASELINE_CORNER)
if {$corner ni {SS TT FF}} { error "baseline_hold: BASELINE_CORNER must be SS, TT or FF" }

# one corner in the session, so that every arrival is that corner's
source [file dirname [info script]]/baseline_lib.tcl
source [file dirname [info script]]/cells_lib.tcl
source [file dirname [info script]]/views_liberty.tcl
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries [concat [glob $platform/*_LVT_${corner}_nldm_*.lib* $platform/*_SLVT_${corner}_nldm_*.lib*] \
  $platform/fakeram7_2048x39.lib $platform/fakeram7_256x256.lib]
read_views_liberty $libraries [file dirname $::env(BASELINE_REPORT)]/liberty_$corner
read_db $::env(BASELINE_ODB)
set block [ord::get_db_block]

# parasitics before the constraints, because the constraints choose the reference register when they are read
read_spef $::env(BASELINE_SPEF)
check_annotation baseline_hold
set ::clock_tree_built 1
source $::env(SRR_HOME)/constraints/srr_func.sdc
set_propagated_clock [all_clocks]

# reference registers, as at_mean_arrival chose them
set references {}
foreach clock {clk_core pclk} {
  set chosen [array names ::clock_arrival::chosen $clock,*]
  if {[llength $chosen] != 1} { error "baseline_hold: the constraints chose [llength $chosen] reference registers for $clock" }
  dict set references $clock $::clock_arrival::chosen([lindex $chosen 0])
}

# rising-edge clock arrival at a register pin in ps, midway between early and late
proc arrival {pin clock} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times $clock]} { error "baseline_hold: no $clock edge reaches [get_full_name $pin]" }
  set corners [dict get $times $clock]
  return [expr {[lindex $corners 1] * 1e12}]
}

# arrivals of both sides before any is read
sta::worst_slack_cmd max
sta::worst_slack_cmd min
set reference_times {}
dict for {clock pin} $references {
  dict set reference_times $clock [arrival $pin $clock]
}

# port groups: interface, direction, clock, ports
set groups {
  {cw_* in clk_core {cw_tdata[*] cw_tvalid cw_tlast}}
  {chan_* in clk_core {chan_tdata[*] chan_tvalid chan_tlast}}
  {grid_* in clk_core {grid_tdata[*] grid_tvalid grid_tlast}}
  {echo_tready in clk_core {echo_tready}}
  {APB in pclk {paddr[*] psel penable pwrite pwdata[*]}}
  {cw_tready out clk_core {cw_tready}}
  {chan_tready out clk_core {chan_tready}}
  {grid_tready out clk_core {grid_tready}}
  {echo_* out clk_core {echo_tdata[*] echo_tvalid echo_tlast}}
  {APB out pclk {prdata[*] pready pslverr irq}}
}

proc is_register {inst} {
  regexp {^(DFF|SDF|DLL|DHL)} [get_property [get_lib_cells -of_objects $inst] name]
}

# registers on each port's paths, and every cell that an input's paths pass through
set port_registers {}
set cone_of {}
foreach group $groups {
  lassign $group name direction clock patterns
  set ports [get_ports $patterns]
  if {[llength $ports] == 0} { error "baseline_hold: no port matches $patterns" }
  set registers {}
  if {$direction eq "in"} {
    foreach pin [get_fanout -from $ports -endpoints_only -flat -trace_arcs enabled] {
      set inst [get_cells -of_objects $pin]
      if {[get_property $pin lib_pin_name] in {SI SE} || ![is_register $inst]} continue
      dict set registers [get_full_name $inst] $inst
    }
    foreach inst [get_fanout -from $ports -flat -only_cells -trace_arcs enabled] {
      dict set cone_of [string map {\\ ""} [get_full_name $inst]] "$name $direction"
    }
  } else {
    foreach pin [get_fanin -to $ports -startpoints_only -flat -trace_arcs enabled] {
      if {[get_property $pin direction] ne "input" || [get_property $pin lib_pin_name] ne "CLK"} continue
      set inst [get_cells -of_objects $pin]
      if {[is_register $inst]} { dict set registers [get_full_name $inst] $inst }
    }
  }
  if {[dict size $registers] == 0} { error "baseline_hold: no register on the paths of $patterns" }
  dict set port_registers "$name $direction" [list $clock $registers]
}

# register data inputs split by the input whose paths pass through the buffer
set hold_counts {}
set hold_total 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match hold* $name]} continue
  incr hold_total
  set kind [hold_kind [hold_sinks $inst]]
  if {$kind eq "register data inputs"} {
    set plain [string map {\\ ""} $name]
    set kind [expr {[dict exists $cone_of $plain] ? "port registers [dict get $cone_of $plain]" : "other registers"}]
  }
  dict incr hold_counts $kind
}
if {$hold_total == 0} { error "baseline_hold: the database has no hold buffers" }

# report
set out [open $::env(BASELINE_REPORT) w]
puts $out "corner $corner"
dict for {clock pin} $references {
  puts $out [format "reference %s %s %.1f ps mean %.1f ps" $clock [get_full_name $pin] [dict get $reference_times $clock] \
    [mean_clock_arrival $clock]]
}
puts $out "hold buffers $hold_total"
foreach kind [lsort [dict keys $hold_counts]] {
  puts $out [format "hold %-36s %6d" $kind [dict get $hold_counts $kind]]
}
dict for {group entry} $port_registers {
  lassign $entry clock registers
  set offsets {}
  dict for {name inst} $registers {
    set pin [get_pins -of_objects $inst -filter "lib_pin_name == CLK"]
    set offset [expr {[arrival $pin $clock] - [dict get $reference_times $clock]}]
    lappend offsets $offset
    puts $out [format "register %-12s %-3s %-48s %7.1f" {*}$group [string map {\\ ""} $name] $offset]
  }
  set buffers "-"
  if {[lindex $group 1] eq "in"} {
    set buffers [expr {[dict exists $hold_counts "port registers $group"] ? [dict get $hold_counts "port registers $group"] : 0}]
  }
  puts $out [format "group %-12s %-3s %-8s %5d %7.1f %7.1f %7.1f %6s" {*}$group $clock [llength $offsets] \
    [tcl::mathfunc::min {*}$offsets] [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}] [tcl::mathfunc::max {*}$offsets] $buffers]
}
close $out
puts "baseline_hold $corner: $hold_total hold buffers, [dict size $port_registers] port groups, written to $::env(BASELINE_REPORT)"
