# procedures of the ECO stage: fill removal, placement snapshots, legalization of changed cells only,
# incremental routing of the nets on changed cells, and parasitics at every corner

# the routed database, with the platform's RC and barred cells
proc eco_read {odb} {
  read_db $odb
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
  return [ord::get_db_block]
}

# fill is placed again at the end of the stage
proc eco_remove_fill {block} {
  set fill {}
  foreach inst [$block getInsts] {
    if {[string match FILLER_* [$inst getName]]} { lappend fill $inst }
  }
  foreach inst $fill {
    odb::dbInst_destroy $inst
  }
  return [llength $fill]
}

# master, location and orientation of every cell
proc eco_snapshot {block} {
  set snapshot {}
  foreach inst [$block getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $snapshot
}

# legalizes with the unchanged cells locked, so that only new and resized cells move; returns the changed cells
proc eco_legalize {block before} {
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  return $changed
}

# destroys the wires of every signal or clock net on a changed cell, for the incremental route
proc eco_unroute {block changed} {
  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set nets [$net getName] $net }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  return [dict size $nets]
}

# the extracted parasitics serve every corner, as in sign-off, whose one set of RC rules serves them all
proc eco_read_parasitics {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
