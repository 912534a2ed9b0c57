# clock nets are routed on M5 and above, whose resistance is a third of the platform's estimate
set_wire_rc -clock -layer M5

# each sram clock comes from its own clock gate, whose clock pin joins the register tree once it is built, because the
# tree builder would put the gate in a leaf cluster and the gate's delay would then clock the macro after its flops
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set driver [[[$inst findITerm clk] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    error "[$inst getName]/clk is not driven by a clock gate"
  }
  set gate [$driver getInst]
  set clock_pin [$gate findITerm CLK]
  lappend ::sram_clocks [list [$inst getName] [$gate getName] [[$clock_pin getNet] getName]]
  $clock_pin disconnect
}
puts "sram clock gates held back from the tree: [llength $::sram_clocks]"
