# placed cells of the routed block by class, written as a table for runs/cells.rst
# run as: CELLS_ODB=... CELLS_REPORT=... openroad -exit -no_splash scripts/cell_classes.tcl
foreach name {CELLS_ODB CELLS_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "cell_classes: $name is not set"
  }
}
read_db $::env(CELLS_ODB)
set block [ord::get_db_block]
source [file dirname [info script]]/cells_lib.tcl

set counts {}
set total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set name [$inst getName]
  set master_name [$master getName]
  if {$type eq "CORE_SPACER"} continue
  incr total

  if {[$master isBlock]} {
    set class [list "SRAM macros" ""]
  } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
    set class [list "taps and end caps" ""]
  } elseif {[string match hold* $name]} {
    set class [list "hold buffers" [hold_kind [hold_sinks $inst]]]
  } elseif {[regexp {^(clkbuf|clkload|clkinv)} $name]} {
    set class [list "clock tree" [expr {[string match clkbuf_delay* $name] ? "balancing delay buffers" : ([string match clkload* $name] ? "balancing loads" : "buffers")}]]
  } elseif {[regexp {^(input|output|scan_in_buffer|scan_out_buffer|scan_out_gate)} $name]} {
    set class [list "port buffers" ""]
  } elseif {[regexp {^(place|wire)} $name]} {
    set class [list "slew, capacitance and fanout repair" ""]
  } elseif {[regexp {^(rebuffer|split|clone|gate_clone)} $name]} {
    set class [list "setup repair" ""]
  } elseif {[string match scan_lockup* $name]} {
    set class [list "scan" "lockup latches"]
  } elseif {[string match scan_enable_buffer* $name]} {
    set class [list "scan" "scan_en tree"]
  } elseif {[string match SDF* $master_name]} {
    set unit [unit_of_name $name]
    set class [list "registers (scan flops)" $unit]
  } elseif {[string match TIE* $master_name]} {
    set class [list "tie cells" ""]
  } else {
    set unit [unit_of_name $name]
    if {$unit eq ""} { set unit [unit_of_logic $inst] }
    if {$unit eq ""} { set unit "unattributed" }
    set class [list "logic" $unit]
  }
  dict incr counts $class
}

# table, largest classes first
set class_totals {}
dict for {class count} $counts {
  dict incr class_totals [lindex $class 0] $count
}
set out [open $::env(CELLS_REPORT) w]
puts $out "placed cells (fill excluded): $total"
foreach class [lsort [dict keys $class_totals]] {
  puts $out [format "%-40s %7d" $class [dict get $class_totals $class]]
  set parts {}
  dict for {key count} $counts {
    if {[lindex $key 0] eq $class && [lindex $key 1] ne ""} { lappend parts [list [lindex $key 1] $count] }
  }
  foreach part [lsort -integer -decreasing -index 1 $parts] {
    puts $out [format "    %-36s %7d" {*}$part]
  }
}
close $out
puts "cell_classes: $total placed cells in [dict size $class_totals] classes, written to $::env(CELLS_REPORT)"
