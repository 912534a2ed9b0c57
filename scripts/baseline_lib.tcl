# procedures of the baseline scripts

# a reStructuredText simple table: text columns left, numbers right
proc rst_table {header rows} {
  set widths {}
  foreach cell $header { lappend widths [string length $cell] }
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule {}
  foreach width $widths { lappend rule [string repeat = $width] }
  set lines [list [join $rule "  "]]
  set cells {}
  foreach cell $header width $widths { lappend cells [format "%-*s" $width $cell] }
  lappend lines [string trimright [join $cells "  "]] [join $rule "  "]
  foreach row $rows {
    set cells {}
    foreach cell $row width $widths {
      lappend cells [format [expr {[string is double -strict $cell] || $cell eq "-" ? "%*s" : "%-*s"}] $width $cell]
    }
    lappend lines [string trimright [join $cells "  "]]
  }
  lappend lines [join $rule "  "]
  return [join $lines "\n"]
}

# every driver of a loaded net must have parasitics from the spef; the flow leaves unloaded ones out
proc check_annotation {script} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found 0 partially unannotated} $text]} { error "$script: [lindex [split $text \n] 1]" }
  set missing {}
  foreach line [lrange [split $text \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
    if {$net in {"" NULL}} continue
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { lappend missing $name }
  }
  if {[llength $missing]} { error "$script: [llength $missing] loaded nets have no parasitics, first [lindex $missing 0]" }
}
