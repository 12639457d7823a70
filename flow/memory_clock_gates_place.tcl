# memory clock gates beside their memories' clock pins
# each memory clock pin is driven by its own clock gate (cpe_mem_clk_gate). Global placement
# puts a gate among the logic of its enable; it is moved here onto its memory's clock pin, and
# detailed placement then takes it into the nearest free row beside the memory, so that the
# gated wire is a few microns long. The gates are found from the memories' clock pins.
source [file join [file dirname [info script]] memory_clock_gates.tcl]
set moved 0
foreach entry [memory_clock_gates] {
  lassign $entry gate iterm
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  $gate setLocation $pin_x $pin_y
  $gate setPlacementStatus PLACED
  incr moved
}
utl::info FLW 120 "Moved $moved memory clock gates onto their memories' clock pins."
