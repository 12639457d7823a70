# setup is judged at the slow corner and hold at the fast one, so the reference register of
# each port budget is chosen with both loaded
define_corners slow fast
foreach library $::env(HANDOFF_LIBS_SLOW) {
  read_liberty -corner slow $library
}
foreach library $::env(HANDOFF_LIBS_FAST) {
  read_liberty -corner fast $library
}
read_db $::env(HANDOFF_ODB)
read_spef -corner slow $::env(HANDOFF_SPEF_SLOW)
read_spef -corner fast $::env(HANDOFF_SPEF_FAST)

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

write_sdc $::env(HANDOFF_SDC)
