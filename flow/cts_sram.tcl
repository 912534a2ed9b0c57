# each sram clock pin gets a buffer of its own next to the pin, fed from the net one level above the nearest register leaf, so that the long wire to the pin and the extra stage together match the leaf's own delay
source $::env(SRR_HOME)/flow/clock_arrival.tcl

set block [ord::get_db_block]
set index 0
foreach item $::sram_clocks {
  lassign $item inst_name net_name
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

  set leaf_buffer [$best getInst]
  set parent ""
  foreach iterm [$leaf_buffer getITerms] {
    if {[$iterm isInputSignal]} { set parent [$iterm getNet] }
  }

  # the pin lies on the macro's edge, so the buffer goes just outside it
  set box [$macro getBBox]
  set step [expr {3 * [$block getDbUnitsPerMicron]}]
  set bx [expr {$x - [$box xMin] < [$box xMax] - $x ? [$box xMin] - $step : [$box xMax] + $step}]
  set master [$leaf_buffer getMaster]
  set buffer [odb::dbInst_create $block $master clkbuf_sram_$index]
  $buffer setLocation $bx $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  $pin disconnect
  $pin connect $net
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    if {[$mterm getIoType] eq "INPUT"} { [$buffer findITerm [$mterm getName]] connect $parent }
    if {[$mterm getIoType] eq "OUTPUT"} { [$buffer findITerm [$mterm getName]] connect $net }
  }
  puts [format "%s/clk from %s beside it, fed by %s, %.1f um from the nearest leaf" $inst_name [$buffer getName] [$parent getName] [expr {$best_distance / 1000.0}]]
  incr index
}
