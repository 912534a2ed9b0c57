set block [ord::get_db_block]
set db [ord::get_db]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# cell and macro area of the synthesized netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }

  # flops are counted at the area of the scan twin that replaces them after the floorplan
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [$master getName] -> drive flavour]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# outline fixed at rtl freeze: 54% utilization of the netlist of run P2, width 1.25 times height. the netlist's own
# area now only sets the utilization, which the floorplan check holds within two points of 54%
set die_width 270.000
set die_height 216.000
set margin 2.16
set site_width 0.054
set row_height 0.270

# an even row count keeps the die width on the 1 nm grid
set rows [expr {2 * int(floor(($die_height - 2.0 * $margin) / $row_height / 2.0 + 1e-9))}]
set core_height [expr {$rows * $row_height}]
set sites [expr {int(floor(($die_width - 2.0 * $margin) / $site_width + 1e-9))}]
set core_width [expr {$sites * $site_width}]

set core_left $margin
set core_bottom $margin
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um, core %.3f x %.3f um, utilization %.3f" \
  $cell_area $macro_area $die_width $die_height $core_width $core_height \
  [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# macros by master and role
set roles {
  b0 fakeram7_2048x39 b1 fakeram7_2048x39 b2 fakeram7_2048x39 b3 fakeram7_2048x39
  tw fakeram7_2048x39 ch0 fakeram7_256x256 ch1 fakeram7_256x256
}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {![regexp {(?:^|\.)u_(b[0-3]|tw|ch[01])\.} $name -> role]} {
    error "floorplan: macro $name has no role"
  }
  if {[dict exists $macros $role]} {
    error "floorplan: role $role found twice"
  }
  if {[[$inst getMaster] getName] ne [dict get $roles $role]} {
    error "floorplan: $name is a [[$inst getMaster] getName], not a [dict get $roles $role]"
  }
  dict set macros $role $inst
}
foreach role [dict keys $roles] {
  if {![dict exists $macros $role]} {
    error "floorplan: no macro for role $role"
  }
}

# row from the north edge, west to east:
# B0 | A | B1 B2 | B | B3 TW | mapper | CH0 | channel | CH1
# MY faces its pins east and R0 west, so each channel sits between two pin edges
set buffer_width [microns [[[dict get $macros b0] getMaster] getWidth]]
set bank_width [microns [[[dict get $macros ch0] getMaster] getWidth]]
set edge_gap 8.0
set back_gap 4.0
set channel [expr {($core_width - 5 * $buffer_width - 2 * $bank_width - 2 * $edge_gap - 2 * $back_gap) / 4.0}]
if {$channel < 8.0} {
  error "floorplan: channels of [format %.2f $channel] um are too narrow for the macro row"
}
set sequence [list \
  b0 MY $edge_gap   b1 R0 $channel   b2 MY $back_gap   b3 R0 $channel \
  tw MY $back_gap   ch0 MY $channel   ch1 R0 $channel]

set x $core_left
set placed {}
foreach {role orientation gap} $sequence {
  set inst [dict get $macros $role]
  set width [microns [[$inst getMaster] getWidth]]
  set height [microns [[$inst getMaster] getHeight]]
  set x [expr {$x + $gap}]

  # macro top on the last row edge below the core top
  set y [expr {$core_bottom + floor(($core_top - $height - $core_bottom) / $row_height + 1e-6) * $row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  dict set placed $role [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  set x [expr {$x + $width}]
}

# keep-outs: a halo on the three open sides of every macro, and the gaps between macro backs closed.
# the halo is drawn as strips beside the macro, not over it, or the macro placer counts the macro area twice.
set halo 2.0
proc keep_out {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}
dict for {role box} $placed {
  lassign $box left bottom right top
  set outer_left [expr {max($left - $halo, $core_left)}]
  set outer_right [expr {min($right + $halo, $core_right)}]
  set outer_bottom [expr {max($bottom - $halo, $core_bottom)}]
  keep_out $outer_left $outer_bottom $left $core_top
  keep_out $right $outer_bottom $outer_right $core_top
  keep_out $left $outer_bottom $right $bottom
}
foreach {west east} {b1 b2 b3 tw} {
  lassign [dict get $placed $west] -> bottom right
  lassign [dict get $placed $east] left
  keep_out $right $bottom $left $core_top
}

# pins by interface and edge, spread evenly over their segment on the routing tracks
proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc spread_pins {names side from to} {
  upvar die_width die_width die_height die_height
  set track_pitch 0.048
  set track_offset 0.012
  set step [expr {floor(($to - $from) / [llength $names] / $track_pitch) * $track_pitch}]
  if {$step < 2 * $track_pitch} {
    error "floorplan: [llength $names] pins do not fit on the $side edge between $from and $to um"
  }
  set position [expr {$from + $step / 2.0}]
  foreach name $names {
    set track [expr {$track_offset + round(($position - $track_offset) / $track_pitch) * $track_pitch}]
    switch $side {
      top    { place_pin -pin_name $name -layer M5 -location [list $track $die_height] -pin_size {0.024 0.192} -force_to_die_boundary }
      bottom { place_pin -pin_name $name -layer M5 -location [list $track 0] -pin_size {0.024 0.192} -force_to_die_boundary }
      left   { place_pin -pin_name $name -layer M4 -location [list 0 $track] -pin_size {0.192 0.024} -force_to_die_boundary }
      right  { place_pin -pin_name $name -layer M4 -location [list $die_width $track] -pin_size {0.192 0.024} -force_to_die_boundary }
    }
    set position [expr {$position + $step}]
  }
  puts [format "floorplan: %d pins on the %s edge from %.3f to %.3f um, pitch %.3f um" [llength $names] $side $from $to $step]
}

lassign [dict get $placed tw] -> -> tw_right
lassign [dict get $placed ch0] ch0_left
lassign [dict get $placed ch1] -> ch1_bottom ch1_right
lassign [dict get $placed b0] -> band_top
set centre [expr {$die_width / 2.0}]

# north: codeword over the mapper channel, channel estimates over the banks
spread_pins [concat [port_names cw_tdata*] cw_tvalid cw_tlast cw_tready] top [expr {$tw_right + $halo}] [expr {$ch0_left - $halo}]
spread_pins [concat [port_names chan_tdata*] chan_tvalid chan_tlast chan_tready] top $ch0_left $ch1_right

# west: received grid along the band under the macro row
spread_pins [concat [port_names grid_tdata*] grid_tvalid grid_tlast grid_tready] left $core_bottom [expr {$band_top - $halo}]

# east: echo beside the lanes, below the channel banks
spread_pins [concat [port_names echo_tdata*] echo_tvalid echo_tlast echo_tready] right $core_bottom [expr {$ch1_bottom - $halo}]

# south: apb west of the clock, scan east of it, clock and core reset at the centre
spread_pins [concat pclk presetn [port_names paddr*] psel penable pwrite [port_names pwdata*] [port_names prdata*] pready pslverr irq] \
  bottom [expr {0.15 * $die_width}] [expr {$centre - 4.0}]
spread_pins {core_rst_n clk_core} bottom [expr {$centre - 2.0}] [expr {$centre + 2.0}]
spread_pins [concat scan_en test_mode [port_names scan_in*] [port_names scan_out*]] bottom [expr {$centre + 4.0}] [expr {0.75 * $die_width}]

# every signal port must have found its place above
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    error "floorplan: port [$bterm getName] has no place on the edges"
  }
}
