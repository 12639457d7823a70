# tree cells and clusters
set_cts_config -buf_list $::env(CTS_BUF_LIST) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)

# memory clock gates leave the tree builder
# each memory clock pin is driven by its own clock gate (cpe_mem_clk_gate). The tree builder
# would hang those gates at the leaves of the register tree, so that the memories were clocked
# a gate delay after their registers, or give them a tree of their own; their clock inputs are
# taken off the clock net here and joined to the register tree once it stands
# (macro_clocks_attach.tcl). The gates are found from the memories' clock pins.
source [file join [file dirname [info script]] memory_clock_gates.tcl]
set ::memory_clock_gates {}
foreach entry [memory_clock_gates] {
  lassign $entry gate iterm
  set clock_input [$gate findITerm CLK]
  set clock_net [$clock_input getNet]
  if {$clock_net eq "NULL"} {
    error "clock gate [$gate getName] of [$iterm getName] has no clock"
  }
  lappend ::memory_clock_gates [list [$gate getName] [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$clock_net getName]]
  $clock_input disconnect
}
utl::info FLW 110 "Took the clock inputs of [llength $::memory_clock_gates] memory clock gates off their clock nets."
