# the memory clock gates, found from the memories' clock pins
# each memory clock pin is driven by its own clock gate (cpe_mem_clk_gate). The procedure
# returns one entry for each memory pin that carries a clock: the gate's instance and the
# memory's pin. A memory clock pin that no clock gate drives is an error.
proc memory_clock_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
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
      lappend gates [list $gate $iterm]
    }
  }
  if {$gates eq ""} {
    error "no memory clock pin found"
  }
  return $gates
}
