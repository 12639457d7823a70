# tree cells and clusters
set_cts_config -buf_list $::env(CTS_BUF_LIST) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)

# memory clock pins leave the tree builder
# the tree builder would give the memories a macro tree of their own, clocked well before
# the registers; their clock pins are taken off the clock net here and hung on the register
# tree once it stands (macro_clocks_attach.tcl).
set ::macro_clock_pins {}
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
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
if {$::macro_clock_pins eq ""} {
  error "no memory clock pin found"
}
utl::info FLW 110 "Took [llength $::macro_clock_pins] memory clock pins off their clock nets."
