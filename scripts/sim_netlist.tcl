read_db $::env(SIM_ODB)

# fault case, when one is given
if {$::env(SIM_FAULT) ne ""} {
  source $::env(SIM_FAULT)
}

# physical-only masters have no signal pins: taps, fillers and decaps
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(SIM_VERILOG)
