# the tree builder leaves a few registers on nets whose buffer is 60 um and more away, where the clock slew
# nears its 60 ps limit. Each group of registers more than 50 um from its buffer gets a clock buffer of its own
# beside it, before the leaves are balanced. So does a group of eight or more registers more than 25 um away: on
# R8 pclk's H-tree left 19 registers 31 to 46 um from a level-3 buffer, whose clock slew read 68.7 ps at TT
source $::env(SRR_HOME)/flow/clock_arrival.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set reach [expr {50 * $units}]
set near [expr {25 * $units}]
set heavy 8
set group_span [expr {20 * $units}]
set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]

set roots [list [$block findNet clk_core] [$block findNet pclk]]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend roots [[$inst findITerm GCLK] getNet] }
}

set index 0
foreach root $roots {
  foreach net [clock_tree_nets $root] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [[$driver getInst] getLocation] dx dy

    # registers and latches beyond 25 um, with their distance
    set far {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {![regexp {^(DFF|SDF|DLL)} [[[$iterm getInst] getMaster] getName]]} continue
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {abs($x - $dx) + abs($y - $dy)}]
      if {$distance > $near} { lappend far [list $iterm $x $y $distance] }
    }

    # one buffer for each group of neighbours that holds a register out of reach, or eight registers
    while {[llength $far]} {
      lassign [lindex $far 0] first fx fy
      set group {}
      set rest {}
      foreach entry $far {
        lassign $entry iterm x y
        if {abs($x - $fx) + abs($y - $fy) <= $group_span} { lappend group $entry } else { lappend rest $entry }
      }
      set far $rest
      set farthest [tcl::mathfunc::max {*}[lmap entry $group {lindex $entry 3}]]
      if {$farthest <= $reach && [llength $group] < $heavy} continue

      set sum_x 0
      set sum_y 0
      foreach entry $group {
        set sum_x [expr {$sum_x + [lindex $entry 1]}]
        set sum_y [expr {$sum_y + [lindex $entry 2]}]
      }
      set buffer [odb::dbInst_create $block $master clkbuf_reach_$index]
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block clknet_reach_$index]
      $output setSigType CLOCK
      foreach entry $group {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $output
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      puts [format "clkbuf_reach_%d drives %d pins from %s" $index [llength $group] [$net getName]]
      incr index
    }
  }
}
puts "clock buffers for far registers: $index"
