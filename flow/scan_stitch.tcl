set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8
set column_width 20.0

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  global clock_of_net
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set name [$net getName]
  if {[info exists clock_of_net($name)]} {
    return $clock_of_net($name)
  }
  set port ""
  foreach bterm [$net getBTerms] {
    set port [$bterm getName]
  }
  if {$port eq ""} {
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inputs {}
      foreach pin [[$driver getInst] getITerms] {
        if {[$pin isInputSignal]} {
          lappend inputs $pin
        }
      }
      set clock_pin [[$driver getInst] findITerm CLK]
      if {$clock_pin ne "NULL"} {
        set port [clock_port $clock_pin]
      } elseif {[llength $inputs] == 1} {
        set port [clock_port [lindex $inputs 0]]
      }
    }
  }
  set clock_of_net($name) $port
  return $port
}

# scan flops by clock, each list in a serpentine over columns of the placement
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    error "scan: [$inst getName] is already stitched"
  }
  set clock [clock_port [$inst findITerm CLK]]
  if {$clock ni {clk_core pclk}} {
    error "scan: [$inst getName] is clocked from '$clock', not from clk_core or pclk"
  }
  lassign [$inst getLocation] x y
  set column [expr {int([microns $x] / $column_width)}]
  set key [expr {$column % 2 ? -$y : $y}]
  dict lappend flops $clock [list $column $key $inst]
}
set order {}
foreach clock {clk_core pclk} {
  if {![dict exists $flops $clock]} continue
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $flops $clock]]] {
    lappend order [lindex $entry 2]
  }
}

# buffered scan enable, as the flops already see it
set first [lindex $order 0]
set scan_enable [[$first findITerm SE] getNet]

proc new_cell {master name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# chains balanced to within one flop, with a lockup latch on the launching clock where a chain changes clock
set total [llength $order]
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
  set members [lrange $order $start [expr {$start + $length - 1}]]
  set start [expr {$start + $length}]

  # scan_in through a port buffer
  set input_port [$block findBTerm "scan_in\[$chain\]"]
  lassign [[lindex $members 0] getLocation] x y
  set buffer [new_cell BUFx2_ASAP7_75t_L scan_in_buffer_$chain $x $y]
  [$buffer findITerm A] connect [$input_port getNet]
  set previous [output_net $buffer Y]
  set previous_clock ""
  set previous_clock_net NULL

  set lockups 0
  foreach flop $members {
    set clock [clock_port [$flop findITerm CLK]]
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      # beside the launching flop, so that the tree puts the latch in that flop's cluster
      lassign [$previous_flop getLocation] x y
      set latch [new_cell DLLx1_ASAP7_75t_L scan_lockup_${chain}_$lockups $x $y]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect $previous_clock_net
      set previous [output_net $latch Q]
      incr lockups
    }
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop QN]
    set previous_clock $clock
    set previous_clock_net [[$flop findITerm CLK] getNet]
    set previous_flop $flop
  }

  # scan_out held low outside shift by the scan enable, in place of the tie that drove it in the netlist
  set output_port [$block findBTerm "scan_out\[$chain\]"]
  set output [$output_port getNet]
  if {[llength [$output getBTerms]] != 1} {
    error "scan: scan_out\[$chain\] shares its net with other ports"
  }
  foreach iterm [$output getITerms] {
    set tie [$iterm getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} {
      error "scan: scan_out\[$chain\] is driven by [$tie getName], not by a tie cell"
    }
    odb::dbInst_destroy $tie
  }
  set pin [$output_port getBBox]
  set gate [new_cell AND2x2_ASAP7_75t_L scan_out_gate_$chain [$pin xMin] [$pin yMin]]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable

  # the port is driven by a buffer, as every other output is
  set buffer [new_cell BUFx4_ASAP7_75t_L scan_out_buffer_$chain [$pin xMin] [$pin yMin]]
  [$buffer findITerm A] connect [output_net $gate Y]
  [$buffer findITerm Y] connect $output

  puts "scan: chain $chain, $length flops, $lockups lockup latches"
}

# scan_en tree, planned over the enable pins in place of the placer's repair chain: leaf buffers over clusters
# of nearby pins and levels above them, so that repair finds every net of it within the Liberty limits.
# A cluster is split while it holds too many pins or too much wire for its pins, as half-perimeter in um times
# pins, with a pin for every 12 um of wire. A load of 6,000 kept the slow corner's slew near 200 ps, against 320
proc enable_groups {pins limit} {
  set xs [lmap pin $pins {lindex $pin 1}]
  set ys [lmap pin $pins {lindex $pin 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set length [expr {double($width + $height) / [[ord::get_db_block] getDbUnitsPerMicron]}]
  set count [llength $pins]
  if {$count == 1 || ($count <= $limit && $length * ($count + $length / 12) <= 6000)} {
    return [list $pins]
  }
  set pins [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $pins]
  set parts [expr {max(2, ($count + $limit - 1) / $limit)}]
  set split [expr {$count * ($parts / 2) / $parts}]
  return [concat [enable_groups [lrange $pins 0 $split-1] $limit] [enable_groups [lrange $pins $split end] $limit]]
}

# enable pins below the port buffer, and the placer's buffers between them
set port_net [[$block findBTerm scan_en] getNet]
set root $port_net
set sinks {}
set old_buffers {}
set nets [list $port_net]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      lappend sinks $iterm
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$net eq $port_net && $root eq $port_net} {
      set root $output
    } else {
      lappend old_buffers $inst
    }
    lappend nets $output
  }
}
foreach iterm $sinks {
  $iterm disconnect
}
foreach inst $old_buffers {
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# a buffer for each cluster, level by level, up to one that the port buffer drives
set pins [lmap iterm $sinks {list $iterm {*}[[$iterm getInst] getLocation]}]
set level 0
set added 0
while {1} {
  set limit [expr {$level ? 16 : 96}]
  set next {}
  foreach group [enable_groups $pins $limit] {
    set sum_x 0
    set sum_y 0
    foreach pin $group {
      set sum_x [expr {$sum_x + [lindex $pin 1]}]
      set sum_y [expr {$sum_y + [lindex $pin 2]}]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    set buffer [new_cell BUFx12f_ASAP7_75t_L scan_enable_buffer_${level}_[llength $next] $x $y]
    set net [odb::dbNet_create $block scan_enable_${level}_[llength $next]]
    [$buffer findITerm Y] connect $net
    foreach pin $group {
      [lindex $pin 0] connect $net
    }
    lappend next [list [$buffer findITerm A] $x $y]
    incr added
  }
  set pins $next
  incr level
  if {[llength $pins] == 1} break
}
[lindex $pins 0 0] connect $root
puts "scan: scan_en tree of $added buffers in $level levels over [llength $sinks] pins, [llength $old_buffers] repair buffers removed"
