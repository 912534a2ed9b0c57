# clock nets are routed on M5 and above, whose resistance is a third of the platform's estimate
set_wire_rc -clock -layer M5

# sram clock pins join the register tree once it is built, because the tree builder would give them a macro tree of their own, clocked well ahead of the flops
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  lappend ::sram_clocks [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "sram clock pins held back from the tree: [llength $::sram_clocks]"
