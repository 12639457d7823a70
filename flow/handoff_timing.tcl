foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]

# every cell with a signal pin needs a timing view at this corner
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
set missing {}
dict for {name master} $masters {
  set signals [lsearch -all -inline -not -regexp [lmap mterm [$master getMTerms] {$mterm getSigType}] {POWER|GROUND}]
  if {[llength $signals] && [llength [get_lib_cells -quiet $name]] == 0} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  error "no timing view at $::env(HANDOFF_CORNER) for [join $missing {, }]"
}

read_spef $::env(HANDOFF_SPEF)

# the port budgets count from the mean clock arrival at the registers of the built tree
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

puts "corner $::env(HANDOFF_CORNER)"
report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name [$block getName] $::env(HANDOFF_LIBERTY)
