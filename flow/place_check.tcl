read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
set failures 0

# cells and macros legal
if {[catch {check_placement -verbose} message]} {
  puts "place_check: illegal placement: $message"
  incr failures
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set core [$block getCoreArea]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "place_check: macro [$inst getName] lies outside the core"
    incr failures
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    puts "place_check: macro [$inst getName] is [$inst getPlacementStatus]"
    incr failures
  }
}

# every supply pin on a grid that reaches the block pins
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "place_check: $net: $message"
    incr failures
  }
}
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $floating]} {
  puts "place_check: [llength $floating] supply pins on no net, such as [lrange $floating 0 4]"
  incr failures
}

if {$failures} {
  puts "place_check: FAIL ($failures)"
  exit 1
}
puts "place_check: PASS"
