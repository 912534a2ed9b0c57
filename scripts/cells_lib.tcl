# the unit of a named cell: the first level of its name, the second inside the dft engine
proc unit_of_name {name} {
  set name [string map {\\ ""} $name]
  set parts [split [lindex [split $name "$"] 0] .]
  if {[llength $parts] < 2} { return "" }
  set top [lindex $parts 0]
  if {[string match gen_lane* $top]} { return "removal lanes" }
  if {$top eq "u_dft"} { return [expr {[llength $parts] > 2 ? "u_dft.[lindex $parts 1]" : "u_dft"}] }
  return $top
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

# unnamed logic belongs to the unit of the first named cell in its fan-out
proc unit_of_logic {inst} {
  global unit_memo
  set name [$inst getName]
  if {[info exists unit_memo($name)]} { return $unit_memo($name) }
  set unit_memo($name) ""
  set net [output_net $inst]
  set found ""
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set sink [$iterm getInst]
      set found [unit_of_name [$sink getName]]
      if {$found eq ""} { set found [unit_of_logic $sink] }
      if {$found ne ""} break
    }
    if {$found eq ""} {
      foreach bterm [$net getBTerms] { set found "output ports [regsub {[\[_].*} [$bterm getName] {}]" }
    }
  }
  set unit_memo($name) $found
  return $found
}

# the sinks at the end of a chain of hold buffers
proc hold_sinks {inst} {
  set sinks {}
  set nets [list [output_net $inst]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set sink [$iterm getInst]
      if {[string match hold* [$sink getName]]} {
        lappend nets [output_net $sink]
      } else {
        lappend sinks [list [$sink getName] [[$sink getMaster] getName] [[$iterm getMTerm] getName]]
      }
    }
    foreach bterm [$net getBTerms] { lappend sinks [list [$bterm getName] port ""] }
  }
  return $sinks
}

# registers that take a crossing, as the sign-off configuration lists them
set crossing_sinks {*u_core_reset.stage1* *u_apb_reset.stage1* *u_sync*stage* *.sync*stage1* *u_core_regs.access_* *u_apb.prdata* *u_apb.rdata_high*}

proc hold_kind {sinks} {
  set kinds {}
  foreach sink $sinks {
    lassign $sink name master pin
    if {[string match fakeram* $master]} {
      lappend kinds "SRAM inputs"
    } elseif {$pin eq "SI" || [string match DLL* $master]} {
      lappend kinds "scan inputs"
    } elseif {$master eq "port"} {
      lappend kinds "output ports"
    } else {
      set crossing 0
      foreach pattern $::crossing_sinks {
        if {[string match $pattern [string map {\\ ""} $name]]} { set crossing 1 }
      }
      lappend kinds [expr {$crossing ? "crossings" : "register data inputs"}]
    }
  }
  foreach kind {"SRAM inputs" "crossings" "scan inputs" "output ports" "register data inputs"} {
    if {$kind in $kinds} { return $kind }
  }
  return "register data inputs"
}
