# tree cells and clusters
set_cts_config -buf_list $::env(CTS_BUF_LIST) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)

# memory clock gates leave the tree builder
# each memory clock pin is driven by its own clock gate (cpe_mem_clk_gate). The tree builder
# would hang those gates at the leaves of the register tree, so that the memories were clocked
# a gate delay after their registers, or give them a tree of their own; their clock inputs are
# taken off the clock net here and joined to the register tree once it stands
# (macro_clocks_attach.tcl). The gates are found from the memories' clock pins.
set block [ord::get_db_block]
set ::memory_clock_gates {}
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
    set clock_input [$gate findITerm CLK]
    set clock_net [$clock_input getNet]
    if {$clock_net eq "NULL"} {
      error "clock gate [$gate getName] of [$iterm getName] has no clock"
    }
    lappend ::memory_clock_gates [list [$gate getName] [$inst getName] [[$iterm getMTerm] getName] [$clock_net getName]]
    $clock_input disconnect
  }
}
if {$::memory_clock_gates eq ""} {
  error "no memory clock pin found"
}
utl::info FLW 110 "Took the clock inputs of [llength $::memory_clock_gates] memory clock gates off their clock nets."
