# rising-edge arrival of each clock at a pin in ps, midway between early and late, at one corner or all
proc clock_arrivals {pin {only_corner ""}} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^} [$path tag] -> corner clock]} continue
      if {$only_corner ne "" && $corner ne $only_corner} continue
      dict lappend found $clock [$path arrival]
    }
    $paths finish
  }
  set result {}
  dict for {clock times} $found {
    dict set result $clock [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2e-12}]
  }
  return $result
}

# clock buffers and inverters below a net, through every level but clock gates
proc clock_tree_nets {root} {
  set nets [list $root]
  set found {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
  return $found
}
