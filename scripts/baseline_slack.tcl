# setup slack at SS of every endpoint, by unit: after placement as the flow times it, or routed with the functional constraints
# run as: BASELINE_STAGE=placed|routed BASELINE_ODB=... [BASELINE_SPEF=...] BASELINE_REPORT=... SRR_HOME=... openroad -exit -no_splash scripts/baseline_slack.tcl
foreach name {BASELINE_STAGE BASELINE_ODB BASELINE_REPORT SRR_HOME FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "baseline_slack: $name is not set"
  }
}
set stage $::env(BASELINE_STAGE)
if {$stage ni {placed routed}} { error "baseline_slack: BASELINE_STAGE must be placed or routed" }
if {$stage eq "routed" && (![info exists ::env(BASELINE_SPEF)] || ![file isfile $::env(BASELINE_SPEF)])} {
  error "baseline_slack: a routed block needs its extracted parasitics in BASELINE_SPEF"
}
if {![file isfile $::env(BASELINE_ODB)]} { error "baseline_slack: BASELINE_ODB names no file: $::env(BASELINE_ODB)" }
source [file dirname [info script]]/baseline_lib.tcl
source [file dirname [info script]]/views_liberty.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
set libraries [concat [glob $platform/lib/NLDM/*_LVT_SS_nldm_*.lib* $platform/lib/NLDM/*_SLVT_SS_nldm_*.lib*] \
  $platform/lib/NLDM/fakeram7_2048x39.lib $platform/lib/NLDM/fakeram7_256x256.lib]
read_views_liberty $libraries [file dirname $::env(BASELINE_REPORT)]/liberty_SS
read_db $::env(BASELINE_ODB)

# placed: the flow's constraints with ideal clocks and scan_en free, and the placement's wire estimate
if {$stage eq "placed"} {
  source $::env(SRR_HOME)/flow/srr.sdc
  source $platform/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $::env(BASELINE_SPEF)
  check_annotation baseline_slack
  set ::clock_tree_built 1
  source $::env(SRR_HOME)/constraints/srr_func.sdc
  set_propagated_clock [all_clocks]
}

proc unit_of_name {name} {
  set parts [split [lindex [split [string map {\\ ""} $name] "$"] 0] .]
  if {[llength $parts] < 2} { return "" }
  set top [lindex $parts 0]
  if {[string match gen_lane* $top]} { return "removal lanes" }
  if {$top eq "u_dft"} { return [expr {[llength $parts] > 2 ? "u_dft.[lindex $parts 1]" : "u_dft"}] }
  return $top
}

# scan enable and scan data pins and the lockup latches are left out, since only shift mode uses their paths
set thresholds {0 50 100 200}
set units {}
set worst_of {}
set unconstrained 0
set endpoints [open [file rootname $::env(BASELINE_REPORT)]_endpoints.tsv w]
puts $endpoints "endpoint\tunit\tslack_ps"
foreach pin [sta::endpoints] {
  if {[sta::Pin_is_top_level_port $pin]} {
    set unit "output ports"
  } else {
    if {[get_property $pin lib_pin_name] in {SI SE}} continue
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[string match scan_lockup* $cell]} continue
    set unit [unit_of_name $cell]
    if {$unit eq ""} { set unit "unattributed" }
  }
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    incr unconstrained
    continue
  }
  set name [string map {\\ ""} [get_full_name $pin]]
  puts $endpoints [format "%s\t%s\t%.1f" $name $unit $slack]
  dict update units $unit entry {
    if {![info exists entry]} { set entry [list 0 1e9 {*}[lrepeat [llength $thresholds] 0]] }
    lset entry 0 [expr {[lindex $entry 0] + 1}]
    if {$slack < [lindex $entry 1]} {
      lset entry 1 $slack
      dict set worst_of $unit $name
    }
    set index 2
    foreach threshold $thresholds {
      if {$slack < $threshold} { lset entry $index [expr {[lindex $entry $index] + 1}] }
      incr index
    }
  }
}
close $endpoints
if {[dict size $units] == 0} { error "baseline_slack: no endpoint has a setup slack" }

# units from the worst slack up
set rows {}
dict for {unit entry} $units { lappend rows [list $unit {*}$entry] }
set rows [lsort -real -index 2 $rows]
set table {}
set totals [lrepeat [expr {[llength $thresholds] + 1}] 0]
set worst 1e9
foreach row $rows {
  lassign $row unit count slack
  set under [lrange $row 3 end]
  lappend table [list $unit $count [format %.1f $slack] {*}$under]
  lset totals 0 [expr {[lindex $totals 0] + $count}]
  set index 1
  foreach value $under {
    lset totals $index [expr {[lindex $totals $index] + $value}]
    incr index
  }
  set worst [expr {min($worst, $slack)}]
}
lappend table [list total [lindex $totals 0] [format %.1f $worst] {*}[lrange $totals 1 end]]
set header {unit endpoints "worst ps"}
foreach threshold $thresholds { lappend header "under $threshold" }

set out [open $::env(BASELINE_REPORT) w]
puts $out "setup slack at SS, $stage, [file tail $::env(BASELINE_ODB)], $unconstrained endpoints without a path left out"
puts $out ""
puts $out [rst_table $header $table]
puts $out ""
foreach row $rows {
  puts $out [format "worst of %s: %s" [lindex $row 0] [dict get $worst_of [lindex $row 0]]]
}
close $out
puts [format "baseline_slack %s: %d endpoints in %d units, worst %.1f ps, written to %s" $stage [lindex $totals 0] [llength $rows] $worst $::env(BASELINE_REPORT)]
