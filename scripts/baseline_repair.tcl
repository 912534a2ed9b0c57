# nets that the slew, capacitance and fanout repair buffered, by kind, with the largest of them
# run as: BASELINE_ODB=... BASELINE_REPORT=... openroad -exit -no_splash scripts/baseline_repair.tcl
foreach name {BASELINE_ODB BASELINE_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "baseline_repair: $name is not set"
  }
}
if {![file isfile $::env(BASELINE_ODB)]} { error "baseline_repair: BASELINE_ODB names no file: $::env(BASELINE_ODB)" }
source [file dirname [info script]]/baseline_lib.tcl
source [file dirname [info script]]/cells_lib.tcl
read_db $::env(BASELINE_ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# repair buffers are named as make cell-classes names them. Setup buffers on a repaired net are followed too,
# so that a net split by both stages counts once, but only repair buffers are counted
proc is_repair {inst} { regexp {^(place|wire)} [$inst getName] }
proc is_split {inst} { regexp {^(place|wire|rebuffer|split)} [$inst getName] }

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc plain {name} { string map {\\ ""} $name }

# where the net's signal comes from: back through buffers, inverters and the flow's port, hold and setup buffers
# to a register, a gate or a port. Returns the origin's name, its instance or "", and every name passed
proc origin {net} {
  set names [list [plain [$net getName]]]
  while {1} {
    set iterm [driver_iterm $net]
    if {$iterm eq "NULL"} {
      set bterms [$net getBTerms]
      if {[llength $bterms]} { return [list "port [[lindex $bterms 0] getName]" "" $names] }
      return [list "undriven" "" $names]
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set flow_buffer [regexp {^(input|hold|rebuffer|split|place|wire)} [$inst getName]]
    if {!$flow_buffer && ![regexp {^(BUF|INV|HB)} $master]} {
      return [list [plain [$inst getName]] $inst $names]
    }
    lappend names [plain [$inst getName]]
    set net [input_net $inst]
    if {$net eq "NULL"} { return [list [plain [$inst getName]] $inst $names] }
    lappend names [plain [$net getName]]
  }
}

# kinds of the data flow's long nets, by the register or port that they come from. Control kinds also take a
# gate one of whose inputs comes from there, such as a stall-qualified enable or the test-mode reset select
set kinds {
  {scan_en 0 {{port scan_en}}}
  {"stall fanout" 1 {{port echo_tready} *stall*}}
  {resets 1 {{port core_rst_n} {port presetn} u_core_reset.* u_apb_reset.*}}
  {"X to lanes" 0 {u_seq.beat_x_* u_seq.window_*}}
  {"H word" 0 {u_seq.beat_h_* u_chan.h_even* u_chan.h_odd*}}
  {"Y east" 0 {u_seq.beat_y_* u_grid.port_data* u_grid.skid_*_data*}}
}

proc matches {patterns names} {
  foreach pattern $patterns {
    if {[lsearch -glob $names $pattern] >= 0} { return 1 }
  }
  return 0
}

proc kind_of {from inst names} {
  if {$from in {"port clk_core" "port pclk"}} { return "clock nets" }
  set inputs {}
  if {$inst ne "" && ![regexp {^(DFF|SDF|DLL|ICG)} [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      lassign [origin [$iterm getNet]] input_from - input_names
      lappend inputs $input_from {*}$input_names
    }
  }
  foreach entry $::kinds {
    lassign $entry kind through patterns
    if {[matches $patterns [linsert $names 0 $from]]} { return $kind }
    if {$through && [matches $patterns $inputs]} { return $kind }
  }
  if {[string match "port *" $from]} { return "other, input ports" }
  set unit [expr {$inst eq "" ? "" : [unit_of_name [$inst getName]]}]
  if {$unit eq "" && $inst ne ""} { set unit [unit_of_logic $inst] }
  if {$unit eq ""} { set unit "unattributed" }
  if {[string match "output ports*" $unit]} { set unit "output ports" }
  return "other, $unit"
}

# roots: the nets ahead of every chain of split buffers that holds a repair buffer
set roots {}
set repair_total 0
foreach inst [$block getInsts] {
  if {![is_repair $inst]} continue
  incr repair_total
  set net [input_net $inst]
  while {$net ne "NULL" && [driver_iterm $net] ne "NULL" && [is_split [[driver_iterm $net] getInst]]} {
    set net [input_net [[driver_iterm $net] getInst]]
  }
  if {$net eq "NULL"} { error "baseline_repair: repair buffer [$inst getName] has no driven input net" }
  dict set roots [$net getName] $net
}
if {$repair_total == 0} { error "baseline_repair: the database has no repair buffers" }

# each root's tree: final sinks, repair buffers, extent and nets
set rows {}
set counted 0
set all_nets {}
dict for {name net} $roots {
  set buffers 0
  set sinks 0
  set xs {}
  set ys {}
  set nets {}
  set queue [list $net]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets [$current getName]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_split $inst]} {
        if {[is_repair $inst]} { incr buffers }
        lappend queue [output_net $inst]
        continue
      }
      if {[$iterm isInputSignal]} { incr sinks }
      if {$current eq $net || [$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] ok x y
        if {$ok} {
          lappend xs $x
          lappend ys $y
        }
      }
    }
    foreach bterm [$current getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$current ne $net || [driver_iterm $net] ne "NULL"} { incr sinks }
    }
  }
  incr counted $buffers
  set hpwl [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $micron}]
  lassign [origin $net] from inst names
  lappend rows [list [plain $name] [kind_of $from $inst $names] $from $hpwl $sinks $buffers $nets]
  lappend all_nets {*}$nets
}
if {$counted != $repair_total} {
  error "baseline_repair: the trees hold $counted of the $repair_total repair buffers"
}

# routed length from the detailed routes, where the database has them
set routed {}
set wired 0
foreach name $all_nets {
  if {[[$block findNet $name] getWire] ne "NULL"} { incr wired }
}
if {$wired == [llength $all_nets]} {
  set lengths [file rootname $::env(BASELINE_REPORT)]_lengths.csv
  set names {}
  foreach name $all_nets { lappend names [plain $name] }
  report_wire_length -net $names -detailed_route -file $lengths
  set file [open $lengths]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^drt: (\S+) (\S+)} $line -> name length]} { dict set routed [plain $name] $length }
  }
  close $file
} elseif {$wired > 0} {
  error "baseline_repair: $wired of [llength $all_nets] repaired nets are routed"
}

proc routed_length {nets} {
  if {![dict size $::routed]} { return "-" }
  set total 0.0
  foreach name $nets {
    set name [plain $name]
    if {![dict exists $::routed $name]} { error "baseline_repair: no routed length for $name" }
    set total [expr {$total + [dict get $::routed $name]}]
  }
  return [format %.1f $total]
}

# by kind, the data flow's first and the units after them by buffers
set by_kind {}
foreach row $rows {
  lassign $row name kind from hpwl sinks buffers
  dict update by_kind $kind entry {
    if {![info exists entry]} { set entry {0 0 0 0.0 0.0} }
    lassign $entry count total_buffers total_sinks total_hpwl longest
    set entry [list [incr count] [incr total_buffers $buffers] [incr total_sinks $sinks] [expr {$total_hpwl + $hpwl}] [expr {max($longest, $hpwl)}]]
  }
}
set order {}
foreach entry $kinds {
  if {[dict exists $by_kind [lindex $entry 0]]} { lappend order [lindex $entry 0] }
}
set others {}
dict for {kind entry} $by_kind {
  if {$kind ni $order} { lappend others [list $kind [lindex $entry 1]] }
}
foreach other [lsort -integer -decreasing -index 1 $others] { lappend order [lindex $other 0] }

set table {}
foreach kind $order {
  lassign [dict get $by_kind $kind] count buffers sinks hpwl longest
  lappend table [list $kind $count $buffers [format %.1f [expr {double($sinks) / $count}]] [format %.1f [expr {$hpwl / $count}]] [format %.1f $longest]]
}
lappend table [list total [llength $rows] $repair_total "" "" ""]

set out [open $::env(BASELINE_REPORT) w]
puts $out "repaired nets [llength $rows], repair buffers $repair_total"
puts $out ""
puts $out [rst_table {kind nets buffers "mean fanout" "mean HPWL um" "longest HPWL um"} $table]
puts $out ""

# the largest nets by buffers, then by length
set largest [lsort -decreasing -real -index 3 $rows]
set largest [lsort -decreasing -integer -index 5 $largest]
set table {}
foreach row [lrange $largest 0 9] {
  lassign $row name kind from hpwl sinks buffers nets
  lappend table [list $name $kind $from [format %.1f $hpwl] [routed_length $nets] $sinks $buffers]
}
puts $out [rst_table {net kind origin "HPWL um" "routed um" fanout buffers} $table]
puts $out ""
puts $out "every repaired net: net, kind, origin, HPWL um, routed um, fanout, buffers"
foreach row $largest {
  lassign $row name kind from hpwl sinks buffers nets
  puts $out [format "net %s | %s | %s | %.1f | %s | %d | %d" $name $kind $from $hpwl [routed_length $nets] $sinks $buffers]
}
close $out
puts "baseline_repair: [llength $rows] repaired nets, $repair_total repair buffers, written to $::env(BASELINE_REPORT)"
