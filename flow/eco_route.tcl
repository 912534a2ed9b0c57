# detailed routing of the ECO stage, from the legalized and globally routed database of eco.tcl.
# The router can stop with DRT-1231 (a pin without access point) on a net that the ECO did not touch.
# Each earlier attempt's log is read for those pins, the wires of every net on their cells are destroyed,
# and this session routes again; the make rule stops after four attempts or at any other error.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(SRR_HOME)/flow/eco_lib.tcl
set block [eco_read $::env(RESULTS_DIR)/6_eco_placed.odb]

set pins {}
foreach log [lsort [glob -nocomplain $::env(LOG_DIR)/6_0_eco_route_*.log]] {
  set file [open $log]
  foreach line [split [read $file] "\n"] {
    if {[regexp {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} { dict set pins $pin 1 }
  }
  close $file
}
set nets {}
foreach pin [dict keys $pins] {
  set cut [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
  if {$inst eq "NULL"} { error "eco_route: no cell for the pin $pin of an earlier attempt" }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set nets [$net getName] $net }
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco_route: pins without access point in earlier attempts: [dict size $pins], nets routed again for them: [dict size $nets]"

# with ECO_ROUTE_ALL (the flow's setting), every signal net is routed again along its global route guides: on R8's
# block four attempts that unrouted only the reported cells' nets each stopped on another pin, in the router's
# second optimization pass. Clock nets keep their wires, so the tree's routing stays as built
if {[info exists ::env(ECO_ROUTE_ALL)] && $::env(ECO_ROUTE_ALL)} {
  set unrouted 0
  set unguided 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    if {[llength [$net getGuides]] == 0} {
      incr unguided
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
  puts "eco_route: signal nets routed again along their guides: $unrouted, kept for want of guides: $unguided"
}

detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 64 -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
