# openroad -exit scripts/check_floorplan.tcl, with FLOORPLAN_ODB, PLACED_ODB and FLOW_CONFIG set, and FINAL_ODB for the routed database
set failures 0
set repository [file dirname [file dirname [file normalize [info script]]]]

proc verdict {name passed detail} {
  global failures
  if {!$passed} {
    incr failures
  }
  puts [format "%-4s %-26s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
}

proc open_database {variable} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    error "check_floorplan: $variable names no database"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $::env($variable)
  return [[$db getChip] getBlock]
}

proc such_as {items} {
  if {[llength $items] == 0} {
    return ""
  }
  return " ([join [lrange $items 0 4] {, }])"
}

proc microns {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

proc area {block rect} {
  return [expr {[microns $block [$rect dx]] * [microns $block [$rect dy]]}]
}

# fill and decap are CORE SPACER in the kit's LEF, taps CORE WELLTAP
proc cell_kind {master} {
  if {[$master isBlock]} {
    return macro
  }
  switch -glob [$master getType] {
    CORE_SPACER { return fill }
    CORE_WELLTAP - ENDCAP* { return tap }
  }
  return cell
}

set floorplan [open_database FLOORPLAN_ODB]
set placed [open_database PLACED_ODB]
set final ""
if {[info exists ::env(FINAL_ODB)]} {
  set final [open_database FINAL_ODB]
} else {
  puts "note: FINAL_ODB is not set, so the routed database is not checked"
}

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

# synchronizer first stages, found by the instance names of srr_sync and srr_reset_sync in the rtl
set first_register {}
foreach module {srr_sync srr_reset_sync} {
  set file [open $repository/rtl/$module.sv]
  set text [read $file]
  close $file
  if {![regexp {\m([a-z_0-9]+)\s*<=} $text -> register]} {
    error "check_floorplan: no register in $module"
  }
  dict set first_register $module $register
}
set synchronizers {}
foreach path [lsort [glob $repository/rtl/*.sv]] {
  set file [open $path]
  set text [read $file]
  close $file
  foreach {-> module instance} [regexp -all -inline {\m(srr_sync|srr_reset_sync)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?([a-z_0-9]+)\s*\(} $text] {
    dict set synchronizers $instance [dict get $first_register $module]
  }
}
if {[dict size $synchronizers] == 0} {
  error "check_floorplan: no synchronizer instance in the rtl"
}
set first_stage_pattern "(?:^|\\.)([join [lmap {instance register} $synchronizers {string cat $instance {\.} $register}] |])"
append first_stage_pattern {(?:\\\[[0-9]+\\\])?(?:\$.*)?$}
proc first_stage {name} {
  if {[regexp $::first_stage_pattern $name -> stage]} {
    return [lindex [split $stage .] 0]
  }
  return ""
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
verdict pin_layers [expr {[llength $high_pins] == 0}] "[llength $high_pins] signal pins off M4 and M5[such_as $high_pins]"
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

# threshold flavours: SLVT at most a quarter of the cells, where fill, decap and taps are not cells
proc slvt_share {name block} {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[cell_kind $master] ne "cell"} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  verdict $name [expr {$cells > 0 && $slvt <= 0.25 * $cells}] \
    [format "%d of %d cells SLVT (%.1f%%), at most 25%%, fill, decap and taps not counted" $slvt $cells [expr {$cells ? 100.0 * $slvt / $cells : 0}]]
}
slvt_share slvt_share $placed

# outline
set die [$floorplan getDieArea]
set core [$floorplan getCoreArea]
set die_aspect [expr {double([$die dx]) / [$die dy]}]
set core_aspect [expr {double([$core dx]) / [$core dy]}]
verdict outline_aspect [expr {abs($die_aspect - 1.25) <= 0.001 && abs($core_aspect - 1.25) <= 0.01}] \
  [format "die %.3f x %.3f um (%.4f), core %.3f x %.3f um (%.4f), target 1.25" \
    [microns $floorplan [$die dx]] [microns $floorplan [$die dy]] $die_aspect \
    [microns $floorplan [$core dx]] [microns $floorplan [$core dy]] $core_aspect]
proc same_rect {first second} {
  return [expr {[$first xMin] == [$second xMin] && [$first yMin] == [$second yMin] && [$first xMax] == [$second xMax] && [$first yMax] == [$second yMax]}]
}
proc outline {block} {
  set die [$block getDieArea]
  set core [$block getCoreArea]
  return [format "die %.3f x %.3f um, core %.3f x %.3f um" [microns $block [$die dx]] [microns $block [$die dy]] [microns $block [$core dx]] [microns $block [$core dy]]]
}
set placed_die [$placed getDieArea]
verdict outline_kept [expr {[same_rect $placed_die $die] && [same_rect [$placed getCoreArea] $core]}] "[outline $placed] as placed, kept from the floorplan"

# utilization: cells, taps and macros over the core, fill and decap not counted
proc utilization {block} {
  set used 0.0
  foreach inst [$block getInsts] {
    if {[cell_kind [$inst getMaster]] eq "fill"} continue
    set box [$inst getBBox]
    set used [expr {$used + [microns $block [$box getDX]] * [microns $block [$box getDY]]}]
  }
  return [expr {$used / [area $block [$block getCoreArea]]}]
}
set start_utilization [utilization $floorplan]
verdict utilization [expr {abs($start_utilization - 0.54) <= 0.02}] [format "%.1f%% at floorplan, target 54%% within 2 points" [expr {100.0 * $start_utilization}]]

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
verdict macro_orientation [expr {[llength $problems] == 0}] "2048x39 and 256x256 in R0 or MY only[such_as $problems]"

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
verdict macro_placement [expr {[llength $problems] == 0 && [dict size $macros] == 7}] "face-to-face pairs, macro row from the north edge[such_as $problems]"

# keep-outs: a hard blockage beside each open side of every macro, and no cell inside it
set halo_probe 1.0
set missing {}
set intruders {}
set blockages {}
foreach blockage [$placed getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc covered {boxes x y} {
  foreach box $boxes {
    lassign $box left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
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
  if {[cell_kind [$inst getMaster]] in {macro tap}} continue
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
  foreach blockage $blockages {
    if {$left < [lindex $blockage 2] && $right > [lindex $blockage 0] && $bottom < [lindex $blockage 3] && $top > [lindex $blockage 1]} {
      lappend intruders [$inst getName]
      break
    }
  }
}
verdict keep_outs [expr {[llength $missing] == 0 && [llength $intruders] == 0 && [dict size $macros] == 7}] \
  "[llength $blockages] hard blockages, [llength $missing] open macro sides without one[such_as $missing], [llength $intruders] cells inside[such_as $intruders]"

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
verdict pin_sides [expr {[llength $wrong] == 0 && $checked > 0}] "$checked pins checked[such_as $wrong]"

# scan
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the driving pin behind buffers, or the net itself where a port or nothing drives it
proc buffered_source {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]] && ![string match HB* [[$inst getMaster] getName]]} {
      return $driver
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return $driver
    }
  }
}

proc is_pin {object} {
  return [string match *_p_odb__dbITerm $object]
}

proc port_names {net} {
  return [lmap bterm [$net getBTerms] {$bterm getName}]
}

# the clock port behind a clock pin, through the tree's buffers and inverters and through clock gates
proc clock_domain {iterm} {
  global clock_of_net
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  if {[info exists clock_of_net($net)]} {
    return $clock_of_net($net)
  }
  set domain ""
  set ports [port_names $net]
  if {[llength $ports]} {
    set domain [lindex $ports 0]
  } else {
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
      set clock_pin [$inst findITerm CLK]
      if {$clock_pin ne "NULL"} {
        set domain [clock_domain $clock_pin]
      } elseif {[llength $inputs] == 1} {
        set domain [clock_domain [lindex $inputs 0]]
      }
    }
  }
  set clock_of_net($net) $domain
  return $domain
}

# each chain traced backward from its scan_out gate through QN to SI, and through D of lockup latches
proc scan_checks {prefix block} {
  set scan_flops 0
  set plain {}
  set scan_stages {}
  set synchronizer_flops {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set instance [first_stage [$inst getName]]
    if {$instance ne ""} {
      dict lappend synchronizer_flops $instance $inst
    }
    if {[string match SDF* $master]} {
      incr scan_flops
      if {$instance ne ""} {
        lappend scan_stages [$inst getName]
      }
    } elseif {([string match DFF* $master] || [string match ASYNC_DFF* $master]) && $instance eq ""} {
      lappend plain [$inst getName]
    }
  }
  verdict ${prefix}scan_flops [expr {[llength $plain] == 0 && $scan_flops > 0}] \
    "$scan_flops scan flops, [llength $plain] plain flops outside synchronizer first stages[such_as $plain]"

  set chains {}
  set problems {}
  set member {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set elements {}
    set complete 0
    set gate [buffered_source [[$block findBTerm "scan_out\[$chain\]"] getNet]]
    if {![is_pin $gate] || ![string match AND2* [[[$gate getInst] getMaster] getName]]} {
      lappend problems "scan_out\[$chain\] not gated"
      dict set chains $chain [list 0 {}]
      continue
    }

    # repair may swap the gate's inputs, so the chain is the input not driven from scan_en
    set chain_inputs {}
    set enables 0
    foreach pin {A B} {
      set net [[[$gate getInst] findITerm $pin] getNet]
      if {$net eq "NULL"} continue
      set source [buffered_source $net]
      if {[is_pin $source] || "scan_en" ni [port_names $source]} {
        lappend chain_inputs $net
      } else {
        incr enables
      }
    }
    if {[llength $chain_inputs] != 1 || $enables != 1} {
      lappend problems "scan_out\[$chain\] gate not between the chain and scan_en"
      dict set chains $chain [list 0 {}]
      continue
    }

    set net [lindex $chain_inputs 0]
    set limit [llength [$block getInsts]]
    while {[llength $elements] < $limit} {
      set source [buffered_source $net]
      if {![is_pin $source]} {
        if {"scan_in\[$chain\]" in [port_names $source]} {
          set complete 1
        } else {
          lappend problems "chain $chain starts at [$source getName]"
        }
        break
      }
      set inst [$source getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$source getMTerm] getName] eq "QN"} {
        set net [[$inst findITerm SI] getNet]
      } elseif {[string match DLL* $master]} {
        set net [[$inst findITerm D] getNet]
      } elseif {[first_stage [$inst getName]] ne ""} {
        set net NULL
      } else {
        lappend problems "chain $chain passes [$inst getName] ($master)"
        break
      }
      if {[dict exists $member $inst]} {
        lappend problems "chain $chain meets [$inst getName] of chain [dict get $member $inst]"
        break
      }
      dict set member $inst $chain
      set elements [linsert $elements 0 $inst]
      if {$net eq "NULL"} {
        lappend problems "chain $chain open at [$inst getName]"
        break
      }
    }
    dict set chains $chain [list $complete $elements]
  }

  # chains whole and every scan flop in one
  set seen 0
  set lengths {}
  set whole 1
  dict for {chain entry} $chains {
    lassign $entry complete elements
    set length [llength [lmap inst $elements {expr {[string match SDF* [[$inst getMaster] getName]] ? $inst : [continue]}}]]
    incr seen $length
    lappend lengths $length
    set whole [expr {$whole && $complete}]
  }
  verdict ${prefix}scan_chains [expr {[llength $problems] == 0 && $whole && $seen == $scan_flops}] \
    "8 chains from scan_in to a scan_out gate, $seen of $scan_flops scan flops in them[such_as $problems]"

  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  verdict ${prefix}scan_balance [expr {$whole && $spread <= 1}] "lengths $lengths, at most one flop apart[expr {$whole ? {} : {, not every chain whole}}]"

  # a lockup latch on the launching clock wherever a chain changes clock, gated clocks counted as their master
  set crossings 0
  set problems {}
  dict for {chain entry} $chains {
    set launch ""
    set latches {}
    foreach inst [lindex $entry 1] {
      set master [[$inst getMaster] getName]
      set domain [clock_domain [$inst findITerm CLK]]
      if {$domain ni {clk_core pclk}} {
        lappend problems "[$inst getName] on clock '$domain'"
      }
      if {[string match DLL* $master]} {
        lappend latches [list $inst $domain]
        continue
      }
      if {$launch ne "" && $domain ne $launch} {
        incr crossings
        if {[llength $latches] != 1 || [lindex $latches 0 1] ne $launch} {
          set through [expr {[llength $latches] ? "through latches on [lmap latch $latches {lindex $latch 1}]" : "with no lockup latch"}]
          lappend problems "chain $chain from $launch to $domain at [$inst getName] $through"
        }
      }
      set launch $domain
      set latches {}
    }
  }
  verdict ${prefix}scan_lockup [expr {[llength $problems] == 0}] "clock changes $crossings, each through a lockup latch on the launching clock[such_as $problems]"

  # no synchronizer first stage scanned, in a chain or at a chain's end
  set problems {}
  dict for {instance register} $::synchronizers {
    if {![dict exists $synchronizer_flops $instance]} {
      lappend problems "no first stage of $instance"
    }
  }
  foreach name $scan_stages {
    lappend problems "$name is a scan flop"
  }
  dict for {chain entry} $chains {
    set elements [lindex $entry 1]
    foreach inst $elements {
      if {[first_stage [$inst getName]] ne ""} {
        lappend problems "chain $chain [expr {$inst eq [lindex $elements end] ? {ends on} : {passes}}] [$inst getName]"
      }
    }
  }
  set count [llength [concat {*}[dict values $synchronizer_flops]]]
  verdict ${prefix}scan_synchronizers [expr {[llength $problems] == 0}] \
    "$count first stages of [dict size $::synchronizers] synchronizers, none scanned or in a chain[such_as $problems]"
}
scan_checks "" $placed

# routed database, whose wires and layers sign-off judges
if {$final ne ""} {
  slvt_share final_slvt_share $final

  set final_die [$final getDieArea]
  verdict final_outline [expr {[same_rect $final_die $die] && [same_rect [$final getCoreArea] $core] && abs(double([$final_die dx]) / [$final_die dy] - 1.25) <= 0.001}] \
    "[outline $final] as routed, kept from the floorplan, die aspect [format %.4f [expr {double([$final_die dx]) / [$final_die dy]}]]"

  # the tree and repair only add cells, and the flow's placement density caps the routed core
  set routed_utilization [utilization $final]
  set ceiling [setting PLACE_DENSITY]
  verdict final_utilization [expr {[string is double -strict $ceiling] && $routed_utilization >= $start_utilization - 0.02 && $routed_utilization <= $ceiling}] \
    [format "%.1f%% as routed, from %.1f%% at floorplan less 2 points to PLACE_DENSITY %s" [expr {100.0 * $routed_utilization}] [expr {100.0 * $start_utilization}] $ceiling]

  scan_checks final_ $final
}

if {$failures} {
  puts "check_floorplan: FAIL ($failures)"
  exit 1
}
puts "check_floorplan: PASS"
