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
