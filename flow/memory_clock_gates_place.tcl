# memory clock gates beside their memories' clock pins
# each memory clock pin is driven by its own clock gate (cpe_mem_clk_gate). Global placement
# puts a gate among the logic of its enable; it is moved here onto its memory's clock pin, and
# detailed placement then takes it into the nearest free row beside the memory, so that the
# gated wire is a few microns long. The gates are found from the memories' clock pins.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [get_pins -quiet [$iterm getName]]
    if {$net eq "NULL" || $pin eq "" || [get_property $pin clocks] eq ""} {
      continue
    }
    set gate ""
    foreach net_iterm [$net getITerms] {
      if {[$net_iterm isOutputSignal]} {
        set gate [$net_iterm getInst]
      }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
      error "memory clock pin [$iterm getName] is not driven by a clock gate"
    }
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    $gate setLocation $pin_x $pin_y
    $gate setPlacementStatus PLACED
    incr moved
  }
}
if {$moved == 0} {
  error "no memory clock gate found"
}
utl::info FLW 120 "Moved $moved memory clock gates onto their memories' clock pins."
