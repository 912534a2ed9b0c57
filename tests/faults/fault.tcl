proc write_fault {variable expects} {
  set path $::env(FAULT_DIR)/[file rootname [file tail [info script]]].odb
  write_db $path
  puts "fault: replaces $variable=$path"
  puts "fault: expects $expects"
}

proc macro {role} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\\.)u_$role\\." [$inst getName]]} {
      return $inst
    }
  }
  error "fault: no macro $role"
}

# the next scan input along a chain, through buffers: a scan flop's SI, a lockup latch's D or a scan_out gate
proc next_scan_pin {net} {
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {([string match SDF* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D") || [string match scan_out_gate_* [$inst getName]]} {
      return $iterm
    }
    if {[string match BUF* $master] || [string match HB* $master]} {
      lappend buffers $inst
    }
  }
  foreach buffer $buffers {
    set found [next_scan_pin [[$buffer findITerm Y] getNet]]
    if {$found ne "NULL"} {
      return $found
    }
  }
  return NULL
}

proc scan_output {inst} {
  return [[$inst findITerm [expr {[string match DLL* [[$inst getMaster] getName]] ? "Q" : "QN"}]] getNet]
}

# the first elements of a chain, from its scan_in port
proc chain_elements {chain count} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  set elements {}
  while {[llength $elements] < $count} {
    set pin [next_scan_pin $net]
    if {$pin eq "NULL" || [string match scan_out_gate_* [[$pin getInst] getName]]} break
    lappend elements [$pin getInst]
    set net [scan_output [$pin getInst]]
  }
  return $elements
}

proc reconnect {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# the chain closes over a flop, which keeps its pins but leaves the chain
proc bypass {inst} {
  set sink [next_scan_pin [scan_output $inst]]
  if {$sink eq "NULL"} {
    error "fault: [$inst getName] drives no scan input"
  }
  reconnect $sink [[$inst findITerm [expr {[string match DLL* [[$inst getMaster] getName]] ? "D" : "SI"}]] getNet]
}

# a flop taken into a chain after another element
proc insert_after {element inst} {
  set sink [next_scan_pin [scan_output $element]]
  reconnect [$inst findITerm SI] [$sink getNet]
  reconnect $sink [scan_output $inst]
}

# LVT cells to their SLVT twins until 30% of the cells are SLVT
proc swap_to_slvt {} {
  set db [ord::get_db]
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE CORE_TIELOW CORE_TIEHIGH}} {
      lappend cells $inst
    }
  }
  set wanted [expr {int(0.30 * [llength $cells])}]
  set swapped 0
  foreach inst $cells {
    if {$swapped >= $wanted} break
    if {![regexp {^(.*)_ASAP7_75t_L$} [[$inst getMaster] getName] -> cell]} continue
    set twin [$db findMaster ${cell}_ASAP7_75t_SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
      incr swapped
    }
  }
  if {$swapped < $wanted} {
    error "fault: only $swapped of $wanted cells swapped to SLVT"
  }
  puts "fault: $swapped of [llength $cells] cells swapped to SLVT"
}

# an instance made again from another master under its own name, on the nets of the pins that both masters have
proc remake {inst master} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $twin setOrient $orientation
  $twin setLocation {*}$location
  $twin setPlacementStatus PLACED
  dict for {pin net} $connections {
    set iterm [$twin findITerm $pin]
    if {$iterm ne "NULL"} {
      $iterm connect $net
    }
  }
  return $twin
}

proc lockup_latch {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match DLL* [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  error "fault: no lockup latch"
}

proc find_inst {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "fault: no instance $pattern"
}
