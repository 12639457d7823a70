set reports $::env(REPORTS_DIR)

# constraints: no unconstrained endpoint, missing delay or unclocked register
check_setup -verbose > $reports/3_check_setup.rpt
if {[file size $reports/3_check_setup.rpt] > 0} {
  set file [open $reports/3_check_setup.rpt]
  set found [read $file]
  close $file
  error "check_setup: $found"
}

# macros upright or mirrored, inside the core, and a legal placement
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY}} {
    error "macro [$inst getName] is placed [$inst getOrient]; only R0 and MY keep its pins on a vertical edge"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] lies outside the core"
  }
}
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# timing at placement
estimate_parasitics -placement
report_worst_slack -max > $reports/3_place_slack.rpt
report_tns >> $reports/3_place_slack.rpt
report_checks -path_delay max -group_path_count 20 -format end >> $reports/3_place_slack.rpt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew capacitance fanout} -digits 1 > $reports/3_place_paths.rpt

write_def $::env(RESULTS_DIR)/3_place.def

# the placed netlist, scan chains stitched, for the equivalence check
write_verilog -remove_cells [find_physical_only_masters] $::env(RESULTS_DIR)/3_place.v
