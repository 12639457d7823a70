set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# scan twins
# the flops DFFHQN and DFFLQN have the scan flops SDFH and SDFL of the same drive and
# threshold; a new instance of the same name replaces each, as the twins have more pins.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(DFF|DHL|DLL|ASYNC)} [$master getName]]} {
    continue
  }
  if {![regexp {^DFF([HL])QNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> edge drive library]} {
    error "flop [$inst getName] of [$master getName] has no scan twin"
  }
  set twin [$db findMaster SDF${edge}x${drive}_$library]
  if {$twin eq "NULL"} {
    error "no scan twin SDF${edge}x${drive}_$library for [$inst getName]"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
utl::info FLW 101 "Swapped $swapped flops for scan flops."
