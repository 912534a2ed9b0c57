set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# plain flops become their scan twins with the enable on scan_en, and scan inputs stay open until the chains are stitched.
# odb refuses swapMaster between masters with different pins, so each flop is made again under its own name.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [[$inst getMaster] getName] -> drive flavour]} continue

  # the first stage of a synchronizer keeps its plain flop, because a scan path out of it would break the synchronizer
  set name [$inst getName]
  if {[regexp {(^|\.)stage1(\\\[[0-9]+\\\])?(\$|$)} $name]} {
    lappend kept $name
    continue
  }

  set location [$inst getLocation]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  $twin setLocation {*}$location
  dict for {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped for scan twins, [llength $kept] synchronizer first stages kept: $kept"

# clock gates that synthesis added for enabled registers have their scan enable tied low: they go on scan_en too,
# so that a gated register shifts whatever its enable
set gates 0
set ties_removed 0
set clock_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend clock_gates $inst }
}
foreach inst $clock_gates {
  set enable_pin [$inst findITerm SE]
  set net [$enable_pin getNet]
  if {$net eq "NULL"} { error "scan: [$inst getName]/SE is open" }
  if {$net eq $scan_enable} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} continue
  $enable_pin disconnect
  $enable_pin connect $scan_enable
  incr gates

  # the floorplan gives each tied pin a tie cell of its own, which has no load now
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  if {!$loads} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
    incr ties_removed
  }

  # synthesis names a gate by number: it takes the name of its registers' module, as clock_gate_N there,
  # so that reports and the power by unit find it
  set module ""
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set register [lindex [split [[$iterm getInst] getName] "$"] 0]
    set cut [string last . $register]
    if {$cut > 0} { set module [string range $register 0 [expr {$cut - 1}]] }
    break
  }
  if {$module eq ""} { error "scan: the registers of clock gate [$inst getName] have no module in their name" }
  set number 0
  while {[$block findInst $module.clock_gate_$number] ne "NULL"} { incr number }
  $inst rename $module.clock_gate_$number
}
puts "scan: $gates register clock gates put on scan_en and named after their registers' module, $ties_removed tie cells left without load removed"
