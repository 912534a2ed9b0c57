# openroad -exit scripts/power_sources.tcl, with SOURCES_ODB and SOURCES_TOML set
if {![info exists ::env(SOURCES_ODB)] || ![file exists $::env(SOURCES_ODB)]} {
  error "power_sources: SOURCES_ODB names no database"
}
if {![info exists ::env(SOURCES_TOML)] || ![file exists $::env(SOURCES_TOML)]} {
  error "power_sources: SOURCES_TOML names no file"
}
set db [odb::dbDatabase_create]
odb::read_db $db $::env(SOURCES_ODB)
set block [[$db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# bump sites of the parent, one per rail every 50 um in both directions, VSS offset by half a pitch in both
set pitch [expr {[info exists ::env(BUMP_PITCH_UM)] ? $::env(BUMP_PITCH_UM) : 50.0}]
set first(VDD) [expr {$pitch / 2.0}]
set first(VSS) $pitch

# M9 straps of each rail, as centre x and extent in y
foreach rail {VDD VSS} {
  set straps($rail) {}
  set net [$block findNet $rail]
  if {$net eq "NULL"} {
    error "power_sources: no net $rail"
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9" || [$box getDX] > [$box getDY]} continue
      lappend straps($rail) [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
  if {[llength $straps($rail)] < 2} {
    error "power_sources: $rail has [llength $straps($rail)] vertical M9 straps"
  }
}
set centres [lsort -real [lmap strap $straps(VDD) {lindex $strap 0}]]
set strap_pitch [expr {[lindex $centres 1] - [lindex $centres 0]}]

# each site lands on the nearest strap of its rail, at the site's own y
set x_low [expr {double([$core xMin]) / $dbu}]
set x_high [expr {double([$core xMax]) / $dbu}]
set y_low [expr {double([$core yMin]) / $dbu}]
set y_high [expr {double([$core yMax]) / $dbu}]
foreach rail {VDD VSS} {
  set points($rail) {}
  for {set y $first($rail)} {$y <= $y_high} {set y [expr {$y + $pitch}]} {
    if {$y < $y_low} continue
    for {set x $first($rail)} {$x <= $x_high} {set x [expr {$x + $pitch}]} {
      if {$x < $x_low} continue
      set best {}
      foreach strap $straps($rail) {
        lassign $strap centre bottom top
        if {$y < $bottom || $y > $top} continue
        if {$best eq "" || abs($centre - $x) < abs([lindex $best 0] - $x)} {
          set best $strap
        }
      }
      if {$best eq "" || abs([lindex $best 0] - $x) > $strap_pitch / 2.0} {
        error "power_sources: no $rail strap within half a strap pitch of the site at $x $y"
      }
      lappend points($rail) [format {["M9", %.3f, %.3f]} [lindex $best 0] $y]
    }
  }
  puts "power_sources: $rail [llength $points($rail)] sites at a pitch of $pitch um"
}

# replace the two source lines of the sign-off configuration
set file [open $::env(SOURCES_TOML)]
set lines [split [read -nonewline $file] "\n"]
close $file
set replaced {}
set lines [lmap line $lines {
  if {[regexp {^sources\.(VDD|VSS) = } $line -> rail]} {
    lappend replaced $rail
    set line "sources.$rail = \[[join $points($rail) {, }]\]"
  }
  set line
}]
if {[lsort $replaced] ne {VDD VSS}} {
  error "power_sources: $::env(SOURCES_TOML) needs one line sources.VDD and one sources.VSS, found: $replaced"
}
set file [open $::env(SOURCES_TOML) w]
puts $file [join $lines "\n"]
close $file
