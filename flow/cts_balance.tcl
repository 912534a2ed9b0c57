# leaves whose sinks arrive early get a delay buffer ahead of their driver, round by round, because the tree builder balances levels and gated branches only coarsely
source $::env(SRR_HOME)/flow/clock_arrival.tcl

proc leaf_sinks {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[regexp {^(DFF|SDF|fakeram7)} [[[$iterm getInst] getMaster] getName]]} {
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

proc sink_range {pins} {
  set times {}
  foreach pin $pins {
    set arrivals [clock_arrivals $pin $::balance_corner]
    if {[dict exists $arrivals clk_core]} { lappend times [dict get $arrivals clk_core] }
  }
  if {![llength $times]} { error "balance: no clk_core arrival at [get_full_name [lindex $pins 0]] and its leaf" }
  set times [lsort -real $times]
  return [list [lindex $times 0] [lindex $times end]]
}

# the flow loads several corners, and the slow one sets the window
set ::balance_corner [expr {[llength [sta::scenes]] > 1 ? "slow" : ""}]

set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

# every leaf within 45 ps of the latest sink. The latest leaves hold the received-grid port registers on the
# west edge, so a narrow window also brings the mean arrival, from which port budgets count, close to them
set window 45

# leaves of clk_core, free and gated. A gate counts where its clock pin is on clk_core's tree, so that the APB
# registers' gate on pclk stays out
set leaves {}
set core_root [$block findNet clk_core]
set roots [list $core_root]
set core_nets {}
foreach net [clock_tree_nets $core_root] { dict set core_nets [$net getName] 1 }
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net ne "NULL" && [dict exists $core_nets [$clock_net getName]]} { lappend roots [[$inst findITerm GCLK] getNet] }
}
foreach root $roots {
  foreach net [clock_tree_nets $root] {
    set sinks [leaf_sinks $net]
    if {![llength $sinks]} continue
    set iterms [lmap pin $sinks {sta::sta_to_db_pin $pin}]
    lappend leaves [list $net $sinks [$net getName] $iterms]
  }
}

proc leaf_ranges {leaves} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  return [lmap leaf $leaves {sink_range [lindex $leaf 1]}]
}

# the clock input of a tree cell, the pin that a delay buffer goes ahead of
proc clock_input {inst} {
  set clock_pin ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getNet] getSigType] eq "CLOCK"} { set clock_pin $iterm }
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { set clock_pin $iterm }
  }
  return $clock_pin
}

# a buffer adds 25 to 70 ps, so one on a leaf that spreads wider than the window can carry the leaf past the latest
# sink, round after round. A buffer of the last round that lies on the way to any leaf now past the latest sink of
# the tree as built is taken out again, and its leaf is left as it is
set index 0
set kept 0
set added {}
set settled {}
for {set round 0} {1} {incr round} {
  set ranges [leaf_ranges $leaves]
  if {$round > 0} {
    set undone {}
    foreach leaf $leaves range $ranges {
      if {[lindex $range 1] <= $limit + 2.0} continue
      set net [[lindex [lindex $leaf 3] 0] getNet]
      while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        set name [$inst getName]
        if {[dict exists $added $name] && $name ni $undone} {
          lassign [dict get $added $name] leaf_name net_before new_net
          foreach iterm [$new_net getITerms] {
            if {[$iterm getInst] eq $inst} continue
            $iterm disconnect
            $iterm connect $net_before
          }
          odb::dbInst_destroy $inst
          odb::dbNet_destroy $new_net
          dict set settled $leaf_name 1
          lappend undone $name
          set net $net_before
          continue
        }
        set clock_pin [clock_input $inst]
        if {$clock_pin eq ""} break
        set net [$clock_pin getNet]
      }
    }
    set undone [llength $undone]
    incr kept [expr {[dict size $added] - $undone}]
    if {$undone} {
      puts "round $round: $undone delay buffers taken out again"
      set ranges [leaf_ranges $leaves]
    }
  }

  set latest 0
  set earliest 1e9
  foreach range $ranges {
    if {[lindex $range 1] > $latest} { set latest [lindex $range 1] }
    if {[lindex $range 0] < $earliest} { set earliest [lindex $range 0] }
  }
  if {$round == 0} { set limit $latest }
  puts [format "round %d: %d leaves, sinks from %.1f to %.1f ps" $round [llength $leaves] $earliest $latest]
  if {$round == 4} break

  set added {}
  foreach leaf $leaves range $ranges {
    if {[lindex $range 0] >= $latest - $window} continue
    if {[dict exists $settled [lindex $leaf 2]]} continue

    # a buffer goes ahead of the leaf's driver, so that the driver still drives the sinks. Where the leaf's net also
    # feeds the clock pins of gates or far-register buffers, it takes the leaf's own sinks instead, as a copy of the
    # driver, and leaves the rest of the net on the earlier edge
    set sink_net [[lindex [lindex $leaf 3] 0] getNet]
    set driver [[$sink_net getFirstOutput] getInst]
    set nested [expr {[llength [$sink_net getITerms]] > [llength [lindex $leaf 3]] + 1}]
    if {$nested} {
      set master [expr {[string match BUF* [[$driver getMaster] getName]] ? [$driver getMaster] : $delay_master}]
      set loads [lindex $leaf 3]
      set net_before $sink_net
    } else {
      set master $delay_master
      set clock_pin [clock_input $driver]
      set loads [list $clock_pin]
      set net_before [$clock_pin getNet]
    }
    set buffer [odb::dbInst_create $block $master clkbuf_delay_$index]
    lassign [$driver getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set new_net [odb::dbNet_create $block clknet_delay_$index]
    $new_net setSigType CLOCK
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $new_net
    }
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ne "SIGNAL"} continue
      if {[$mterm getIoType] eq "INPUT"} { [$buffer findITerm [$mterm getName]] connect $net_before }
      if {[$mterm getIoType] eq "OUTPUT"} { [$buffer findITerm [$mterm getName]] connect $new_net }
    }
    dict set added clkbuf_delay_$index [list [lindex $leaf 2] $net_before $new_net]
    incr index
  }
  if {[dict size $added] == 0} break
}
puts "delay buffers in the clock tree: $kept"
