# memories onto the register tree
source [file join [file dirname [info script]] macro_clocks_attach.tcl]

# the late change's event and decision registers onto one leaf
source [file join [file dirname [info script]] shared_leaf.tcl]

# constraints against the built tree
# the port delays count from the mean clock arrival at the registers, which exists only now,
# so the constraints are read again with the tree marked as built
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
source [file join [file dirname [info script]] scan_enable_free.tcl]
set_propagated_clock [all_clocks]

# port buffers
source [file join [file dirname [info script]] port_buffers.tcl]

# skew of the built tree
estimate_parasitics -placement
report_clock_skew -setup > $::env(REPORTS_DIR)/4_clock_skew.rpt
report_clock_skew -hold >> $::env(REPORTS_DIR)/4_clock_skew.rpt

# setup, and hold at both corners with margin
# hold repair may use the kit's delay cells, which the platform's list of weak cells bars: one
# gives about as much delay as two or three of the smallest buffers
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
# threshold-voltage swaps first: a setup pass that only swaps cells to a faster flavour of the
# same size, so that sizing and buffering then start from paths whose cells already sit at the
# least area for their speed; the full repair follows (the plan's policy for the 1 GHz grade)
log_cmd repair_timing -setup -sequence vt_swap -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
repair_timing_helper
detailed_placement
check_placement -verbose

# slack after repair
estimate_parasitics -placement
report_worst_slack -max > $::env(REPORTS_DIR)/4_cts_slack.rpt
report_worst_slack -min >> $::env(REPORTS_DIR)/4_cts_slack.rpt
report_tns >> $::env(REPORTS_DIR)/4_cts_slack.rpt
report_checks -path_delay max -group_path_count 5 -format end >> $::env(REPORTS_DIR)/4_cts_slack.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $::env(REPORTS_DIR)/4_cts_slack.rpt
