# openroad -exit scripts/check_floorplan.tcl, with FLOORPLAN_ODB, PLACED_ODB and FLOW_CONFIG set
set failures 0

proc verdict {name passed detail} {
  global failures
  if {!$passed} {
    incr failures
  }
  puts [format "%-4s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
}

proc open_database {variable} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    error "check_floorplan: $variable names no database"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $::env($variable)
  return [[$db getChip] getBlock]
}

proc microns {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

proc area {block rect} {
  return [expr {[microns $block [$rect dx]] * [microns $block [$rect dy]]}]
}

set floorplan [open_database FLOORPLAN_ODB]
set placed [open_database PLACED_ODB]

# flow settings
if {![info exists ::env(FLOW_CONFIG)] || ![file exists $::env(FLOW_CONFIG)]} {
  error "check_floorplan: FLOW_CONFIG names no file"
}
set settings {}
set file [open $::env(FLOW_CONFIG)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*(?:override\s+)?(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $file
proc setting {name} {
  global settings
  return [expr {[dict exists $settings $name] ? [dict get $settings $name] : "(unset)"}]
}

# routing layers
verdict max_routing_layer [expr {[setting MAX_ROUTING_LAYER] eq "M7"}] "MAX_ROUTING_LAYER [setting MAX_ROUTING_LAYER], signals stop at M7"
set high_pins {}
foreach bterm [$placed getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ni {M4 M5}} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
verdict pin_layers [expr {[llength $high_pins] == 0}] "[llength $high_pins] signal pins off M4 and M5 [lrange $high_pins 0 4]"
set signal_straps {}
foreach net [$placed getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    lappend signal_straps [$net getName]
  }
}
set supply_layers {}
foreach name {VDD VSS} {
  foreach swire [[$placed findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL"} {
        dict set supply_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
verdict power_mesh [expr {[llength $signal_straps] == 0 && [dict exists $supply_layers M8] && [dict exists $supply_layers M9]}] \
  "supply straps on [lsort [dict keys $supply_layers]], [llength $signal_straps] signal nets with straps"

# threshold flavours: SLVT at most a quarter of the cells
set cells 0
set slvt 0
foreach inst [$placed getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_* $master] || [string match TAPCELL* $master]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
}
verdict slvt_share [expr {$cells > 0 && $slvt <= 0.25 * $cells}] [format "%d of %d cells SLVT (%.1f%%), at most 25%%" $slvt $cells [expr {$cells ? 100.0 * $slvt / $cells : 0}]]

# outline
set die [$floorplan getDieArea]
set core [$floorplan getCoreArea]
set die_aspect [expr {double([$die dx]) / [$die dy]}]
set core_aspect [expr {double([$core dx]) / [$core dy]}]
verdict outline_aspect [expr {abs($die_aspect - 1.25) <= 0.001 && abs($core_aspect - 1.25) <= 0.01}] \
  [format "die %.3f x %.3f um (%.4f), core %.3f x %.3f um (%.4f), target 1.25" \
    [microns $floorplan [$die dx]] [microns $floorplan [$die dy]] $die_aspect \
    [microns $floorplan [$core dx]] [microns $floorplan [$core dy]] $core_aspect]
set placed_die [$placed getDieArea]
verdict outline_kept [expr {[$placed_die dx] == [$die dx] && [$placed_die dy] == [$die dy]}] "placement keeps the floorplan's outline"

# utilization at floorplan: cells, taps and macros over the core
set used 0.0
foreach inst [$floorplan getInsts] {
  set box [$inst getBBox]
  set used [expr {$used + [microns $floorplan [$box getDX]] * [microns $floorplan [$box getDY]]}]
}
set utilization [expr {$used / [area $floorplan $core]}]
verdict utilization [expr {abs($utilization - 0.54) <= 0.02}] [format "%.1f%% at floorplan, target 54%% within 2 points" [expr {100.0 * $utilization}]]

# macros: roles, orientations, pairs facing each other across a channel, macro row at the north edge
set allowed {fakeram7_2048x39 {R0 MY} fakeram7_256x256 {R0 MY}}
set macros {}
set problems {}
foreach inst [$placed getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [$inst getName]
  if {![regexp {(?:^|\.)u_(b[0-3]|tw|ch[01])\.} $name -> role]} {
    lappend problems "$name has no role"
    continue
  }
  dict set macros $role $inst
  set orientation [$inst getOrient]
  if {$orientation ni [dict get $allowed [$master getName]]} {
    lappend problems "$role in $orientation"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "$role is [$inst getPlacementStatus]"
  }
}
foreach role {b0 b1 b2 b3 tw ch0 ch1} {
  if {![dict exists $macros $role]} {
    lappend problems "no $role"
  }
}
verdict macro_orientation [expr {[llength $problems] == 0}] "2048x39 and 256x256 in R0 or MY only [join $problems {, }]"

set problems {}
if {[dict size $macros] == 7} {
  foreach {west east} {b0 b1 b2 b3 ch0 ch1} {
    set west_inst [dict get $macros $west]
    set east_inst [dict get $macros $east]
    if {[$west_inst getOrient] ne "MY" || [$east_inst getOrient] ne "R0" || [[$west_inst getBBox] xMax] >= [[$east_inst getBBox] xMin]} {
      lappend problems "$west and $east do not face each other"
    }
  }
  if {[[dict get $macros tw] getOrient] ne "MY"} {
    lappend problems "tw does not face the mapper channel"
  }
  set row_height [[[lindex [$placed getRows] 0] getSite] getHeight]
  foreach role {b0 b1 b2 b3 tw ch0 ch1} {
    if {[$core yMax] - [[[dict get $macros $role] getBBox] yMax] >= $row_height} {
      lappend problems "$role is not at the north edge"
    }
  }
}
verdict macro_placement [expr {[llength $problems] == 0 && [dict size $macros] == 7}] "face-to-face pairs, macro row from the north edge [join $problems {, }]"

# keep-outs: a hard blockage beside each open side of every macro, and no cell inside it
set halo_probe 1.0
set missing {}
set intruders 0
set blockages {}
foreach blockage [$placed getBlockages] {
  if {![$blockage isSoft]} {
    lappend blockages [$blockage getBBox]
  }
}
proc covered {boxes x y} {
  foreach box $boxes {
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      return 1
    }
  }
  return 0
}
set dbu [$placed getDbUnitsPerMicron]
set probe [expr {round($halo_probe * $dbu)}]
dict for {role inst} $macros {
  set box [$inst getBBox]
  set middle_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set middle_x [expr {([$box xMin] + [$box xMax]) / 2}]
  foreach {side x y} [list west [expr {[$box xMin] - $probe}] $middle_y east [expr {[$box xMax] + $probe}] $middle_y \
    south $middle_x [expr {[$box yMin] - $probe}]] {
    if {![covered $blockages $x $y]} {
      lappend missing "$role $side"
    }
  }
}
foreach inst [$placed getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_WELLTAP"} continue
  set box [$inst getBBox]
  foreach blockage $blockages {
    if {[$box xMin] < [$blockage xMax] && [$box xMax] > [$blockage xMin] && [$box yMin] < [$blockage yMax] && [$box yMax] > [$blockage yMin]} {
      incr intruders
      break
    }
  }
}
verdict keep_outs [expr {[llength $missing] == 0 && $intruders == 0 && [dict size $macros] == 7}] \
  "[llength $blockages] hard blockages, [llength $missing] open macro sides without one [join $missing {, }], $intruders cells inside"

# pins on their sides by interface
set sides {
  cw_* top chan_* top grid_* left echo_* right
  paddr* bottom psel bottom penable bottom pwrite bottom pwdata* bottom prdata* bottom pready bottom pslverr bottom
  irq bottom pclk bottom presetn bottom clk_core bottom core_rst_n bottom scan_* bottom test_mode bottom
}
set wrong {}
set checked 0
foreach bterm [$placed getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set expected ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  set pins [$bterm getBPins]
  if {$expected eq "" || [llength $pins] == 0} {
    lappend wrong "$name unplaced or unknown"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set found ""
  if {[$box yMax] == [$placed_die yMax]} { set found top }
  if {[$box yMin] == [$placed_die yMin]} { set found bottom }
  if {[$box xMin] == [$placed_die xMin]} { set found left }
  if {[$box xMax] == [$placed_die xMax]} { set found right }
  if {$found ne $expected} {
    lappend wrong "$name on $found"
  }
  incr checked
}
verdict pin_sides [expr {[llength $wrong] == 0 && $checked > 0}] "$checked pins checked [lrange $wrong 0 5]"

# scan: every flop but the synchronizer first stages is a scan flop, stitched into eight balanced chains
set plain {}
set scan_flops 0
foreach inst [$placed getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[string match DFF* $master] && ![regexp {(^|\.)stage1(\\\[[0-9]+\\\])?(\$|$)} [$inst getName]]} {
    lappend plain [$inst getName]
  }
}
verdict scan_flops [expr {[llength $plain] == 0 && $scan_flops > 0}] "$scan_flops scan flops, [llength $plain] plain flops outside synchronizers [lrange $plain 0 4]"

# each chain traced backward from scan_out through QN to SI
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc buffered_source {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $driver
    }
    set net [[$inst findITerm A] getNet]
  }
}
set lengths {}
set problems {}
set seen 0
for {set chain 0} {$chain < 8} {incr chain} {
  set output [[$placed findBTerm "scan_out\[$chain\]"] getNet]
  set driver [buffered_source $output]
  set gate [expr {[string match *_p_odb__dbITerm $driver] ? [$driver getInst] : "NULL"}]
  if {$gate eq "NULL" || ![string match AND2* [[$gate getMaster] getName]]} {
    lappend problems "scan_out\[$chain\] not gated"
    lappend lengths 0
    continue
  }
  set length 0
  set net [[$gate findITerm A] getNet]
  set limit [expr {[llength [$placed getInsts]]}]
  while {$length < $limit} {
    set source [buffered_source $net]
    if {![string match *_p_odb__dbITerm $source]} {
      if {[$source getName] ne "scan_in\[$chain\]" && [lsearch -exact [lmap b [$source getBTerms] {$b getName}] "scan_in\[$chain\]"] < 0} {
        lappend problems "chain $chain starts at [$source getName]"
      }
      break
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      incr length
      incr seen
      set net [[$inst findITerm SI] getNet]
    } elseif {[string match DLL* $master]} {
      set net [[$inst findITerm D] getNet]
    } else {
      lappend problems "chain $chain passes [$inst getName] ($master)"
      break
    }
    if {$net eq "NULL"} {
      lappend problems "chain $chain open at [$inst getName]"
      break
    }
  }
  lappend lengths $length
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
verdict scan_chains [expr {[llength $problems] == 0 && $spread <= 1 && $seen == $scan_flops}] \
  "lengths $lengths, $seen of $scan_flops scan flops in chains [lrange $problems 0 4]"

if {$failures} {
  puts "check_floorplan: FAIL ($failures)"
  exit 1
}
puts "check_floorplan: PASS"
