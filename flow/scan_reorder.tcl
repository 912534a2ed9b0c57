set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8
set column_width [expr {30 * [$block getDbUnitsPerMicron]}]

# the clock port behind a clock pin, through the tree's buffers and clock gates
proc scan_clock {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  if {[info exists ::scan_clock_of($net)]} {
    return $::scan_clock_of($net)
  }
  set port ""
  foreach bterm [$net getBTerms] {
    set port [$bterm getName]
  }
  set driver [$net getFirstOutput]
  if {$port eq "" && $driver ne "NULL"} {
    set inst [$driver getInst]
    set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL"} {
      set port [scan_clock $clock_pin]
    } elseif {[llength $inputs] == 1} {
      set port [scan_clock [lindex $inputs 0]]
    }
  }
  set ::scan_clock_of($net) $port
  return $port
}

# the scan input that a net reaches, directly or through buffers, and the buffers on the way
proc scan_sink {net} {
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {([string match SDF* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")
        || [string match scan_out_gate_* [$inst getName]]} {
      return [list $iterm {}]
    }
    if {[regexp {^(BUF|HB)} $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
      lappend buffers $inst
    }
  }
  foreach buffer $buffers {
    lassign [scan_sink [[$buffer findITerm Y] getNet]] sink path
    if {$sink ne "NULL"} {
      return [list $sink [linsert $path 0 $buffer]]
    }
  }
  return {NULL {}}
}

# consecutive scan flops of a chain on different leaf nets, across lockup latches too
proc leaf_crossings {chains} {
  set crossings 0
  foreach elements $chains {
    set previous ""
    foreach inst $elements {
      if {![string match SDF* [[$inst getMaster] getName]]} continue
      set leaf [[$inst findITerm CLK] getNet]
      if {$previous ne "" && $leaf ne $previous} {
        incr crossings
      }
      set previous $leaf
    }
  }
  return $crossings
}

# present chains, traced from each scan_in buffer to its scan_out gate
set links {}
set chains {}
set gate_pins {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[[$block findInst scan_in_buffer_$chain] findITerm Y] getNet]
  set elements {}
  while {1} {
    lassign [scan_sink $net] sink path
    if {$sink eq "NULL"} {
      error "scan: chain $chain is open after [expr {[llength $elements] ? [[lindex $elements end] getName] : {its scan_in buffer}}]"
    }
    lappend links [list $sink $path]
    set inst [$sink getInst]
    if {[string match scan_out_gate_* [$inst getName]]} {
      lappend gate_pins $sink
      break
    }
    lappend elements $inst
    set master [[$inst getMaster] getName]
    set net [[$inst findITerm [expr {[string match DLL* $master] ? "Q" : "QN"}]] getNet]
  }
  lappend chains $elements
}

# scan flops by clock and leaf
set leaf_flops {}
set leaf_clock {}
set clock_of {}
set flop_count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  set clock [scan_clock $clock_pin]
  if {$clock ni {clk_core pclk}} {
    error "scan: [$inst getName] is clocked from '$clock', not from clk_core or pclk"
  }
  dict set clock_of $inst $clock
  lassign [$inst getLocation] x y
  dict lappend leaf_flops [$clock_pin getNet] [list $inst $x $y]
  dict set leaf_clock [$clock_pin getNet] $clock
  incr flop_count
}
set chained [llength [lmap inst [concat {*}$chains] {expr {[string match SDF* [[$inst getMaster] getName]] ? $inst : [continue]}}]]
if {$chained != $flop_count} {
  error "scan: the chains hold $chained of $flop_count scan flops"
}
set before [leaf_crossings $chains]

# old links undone, with the buffers that served only them
set removed 0
foreach link $links {
  lassign $link sink path
  $sink disconnect
  foreach buffer [lreverse $path] {
    set output [[$buffer findITerm Y] getNet]
    if {[llength [$output getITerms]] > 1 || [llength [$output getBTerms]]} break
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    incr removed
  }
}
foreach inst [concat {*}$chains] {
  if {![string match DLL* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm Q] getNet]
  odb::dbInst_destroy $inst
  if {$output ne "NULL"} {
    odb::dbNet_destroy $output
  }
}

# a scan path between two leaves needs hold buffers for their skew, so the chains cross leaves only where the
# order of leaves must. Leaves follow a serpentine over columns by the centre of their flops, clk_core first,
# and the flops of a leaf follow by nearest neighbour from where the previous leaf ended
set order {}
set here_x [[$block getCoreArea] xMin]
set here_y [[$block getCoreArea] yMin]
set leaf_count 0
foreach clock {clk_core pclk} {
  set placed {}
  dict for {leaf flops} $leaf_flops {
    if {[dict get $leaf_clock $leaf] ne $clock} continue
    set sum_x 0
    set sum_y 0
    foreach flop $flops {
      set sum_x [expr {$sum_x + [lindex $flop 1]}]
      set sum_y [expr {$sum_y + [lindex $flop 2]}]
    }
    set column [expr {int($sum_x / [llength $flops] / $column_width)}]
    set centre_y [expr {$sum_y / [llength $flops]}]
    lappend placed [list $column [expr {$column % 2 ? -$centre_y : $centre_y}] $flops]
  }
  incr leaf_count [llength $placed]
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $placed]] {
    set rest [lindex $entry 2]
    while {[llength $rest]} {
      set nearest 0
      set nearest_distance -1
      set index 0
      foreach flop $rest {
        set distance [expr {abs([lindex $flop 1] - $here_x) + abs([lindex $flop 2] - $here_y)}]
        if {$nearest_distance < 0 || $distance < $nearest_distance} {
          set nearest $index
          set nearest_distance $distance
        }
        incr index
      }
      lassign [lindex $rest $nearest] inst here_x here_y
      lappend order $inst
      set rest [lreplace $rest $nearest $nearest]
    }
  }
}

# chains balanced to within one flop, the first ones longer, with a lockup latch on the launching clock
# where a chain changes clock
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count ? 1 : 0)}]
  set members [lrange $order $start [expr {$start + $length - 1}]]
  set start [expr {$start + $length}]

  # the port cells move toward the new ends of the chain, halfway where a wire runs on to the pin, and the
  # scan_out gate takes scan_en from the last flop's branch. Detailed placement legalises them
  set pin [[$block findBTerm "scan_in\[$chain\]"] getBBox]
  lassign [[lindex $members 0] getLocation] x y
  set buffer [$block findInst scan_in_buffer_$chain]
  $buffer setLocation [expr {([$pin xMin] + $x) / 2}] [expr {([$pin yMin] + $y) / 2}]
  $buffer setPlacementStatus PLACED
  set gate [[lindex $gate_pins $chain] getInst]
  $gate setLocation {*}[[lindex $members end] getLocation]
  $gate setPlacementStatus PLACED
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && $iterm ne [lindex $gate_pins $chain]} {
      $iterm disconnect
      $iterm connect [[[lindex $members end] findITerm SE] getNet]
    }
  }
  set output_port [$block findBTerm "scan_out\[$chain\]"]
  set pin [$output_port getBBox]
  lassign [[lindex $members end] getLocation] x y
  set output_buffer [[[$output_port getNet] getFirstOutput] getInst]
  $output_buffer setLocation [expr {([$pin xMin] + $x) / 2}] [expr {([$pin yMin] + $y) / 2}]
  $output_buffer setPlacementStatus PLACED
  set previous [[$buffer findITerm Y] getNet]

  set elements {}
  set lockups 0
  set previous_flop ""
  foreach flop $members {
    if {$previous_flop ne "" && [dict get $clock_of $flop] ne [dict get $clock_of $previous_flop]} {
      set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_L] scan_lockup_${chain}_$lockups]
      $latch setLocation {*}[$previous_flop getLocation]
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
      set previous [odb::dbNet_create $block scan_lockup_${chain}_${lockups}_Q]
      [$latch findITerm Q] connect $previous
      lappend elements $latch
      incr lockups
    }
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block [$flop getName]_QN]
    }
    set previous [$output getNet]
    lappend elements $flop
    set previous_flop $flop
  }
  [lindex $gate_pins $chain] connect $previous
  lappend chains $elements
  puts "scan: chain $chain, $length flops, $lockups lockup latches"
}

puts "scan: $leaf_count clock leaves, $removed buffers taken off the old chains"
puts "scan: leaf crossings $before before reordering, [leaf_crossings $chains] after"
