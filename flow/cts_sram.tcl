# each sram clock gate stands next to its macro's clock pin and is fed from the tree above the register leaf nearest the
# pin. the level is measured at ss: the lowest whose edge reaches the pin no later than that leaf's registers, because the
# long wire to a far pin and the gate's own delay can put the macro after every register, and the leaves are then balanced
# to it. the gate of the netlist drives the 25 fF clock pin with a slew of 120 ps and 80 ps of delay at ss, so it becomes
# the strongest slvt gate (30 ps and 32 ps)
source $::env(SRR_HOME)/flow/clock_arrival.tcl

proc slow_arrival {pins} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [dict get [clock_arrivals $pin slow] clk_core]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_SL]
foreach item $::sram_clocks {
  lassign $item inst_name gate_name net_name
  set macro [$block findInst $inst_name]
  set pin [$macro findITerm clk]
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach net [clock_tree_nets [$block findNet $net_name]] {
    set flops 0
    foreach iterm [$net getITerms] {
      if {[regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} { incr flops }
    }
    set driver [$net getFirstOutput]
    if {$flops == 0 || $driver eq "NULL"} continue
    lassign [[$driver getInst] getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register leaf of $net_name for $inst_name"
  }

  # the leaf's registers set the time to meet
  set leaf [$best getNet]
  set registers {}
  foreach iterm [$leaf getITerms] {
    if {[regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
      lappend registers [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  set target [slow_arrival $registers]

  # the pin lies on the macro's edge, so the gate goes just outside it
  set box [$macro getBBox]
  set step [expr {3 * [$block getDbUnitsPerMicron]}]
  set bx [expr {$x - [$box xMin] < [$box xMax] - $x ? [$box xMin] - $step : [$box xMax] + $step}]
  set gate [$block findInst $gate_name]
  $gate swapMaster $gate_master
  $gate setLocation $bx $y
  $gate setPlacementStatus PLACED

  # one level above the leaf first, then higher while the pin is still late
  set clock_pin [$gate findITerm CLK]
  set feed [input_net [$best getInst]]
  for {set level 1} {1} {incr level} {
    $clock_pin connect $feed
    set arrival [slow_arrival [list [get_pins $inst_name/clk]]]
    set driver [$feed getFirstOutput]
    if {$arrival <= $target || $driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} break
    set higher [input_net [$driver getInst]]
    if {$higher eq "NULL" || [$higher getSigType] ne "CLOCK"} break
    $clock_pin disconnect
    set feed $higher
  }
  puts [format "%s/clk from %s beside it, fed by %s, %d levels above the nearest leaf %.1f um away, at %.1f ps against its registers' %.1f ps" \
    $inst_name $gate_name [$feed getName] $level [expr {$best_distance / 1000.0}] $arrival $target]
}
