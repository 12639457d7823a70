# the late change's registers side by side
# After global placement, the event register, the counter whose next state carries the event
# and the four decision registers that a metal-only change rewires (SHARED_LEAF_REGISTERS) are
# moved next to each other at their centroid, one row, so that the spare groups placed next
# (spare_cells.tcl, anchor shared_leaf) stand beside them all and one clock leaf serves them
# (shared_leaf.tcl, after the tree). Without it the
# placer pulls each register towards its own loads: in the first 1 GHz layout the spare gates
# for decision_send and alloc_pending stood 93 and 102 um from them. Detailed placement makes
# the row legal.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

source [file join [file dirname [info script]] shared_leaf_registers.tcl]
set leaf_members [shared_leaf_members]
set xs {}
set ys {}
foreach inst $leaf_members {
  set box [$inst getBBox]
  lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
  lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
}
set width 0
foreach inst $leaf_members {
  incr width [[$inst getMaster] getWidth]
}
set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - $width / 2}]
set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
foreach inst $leaf_members {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr x [[$inst getMaster] getWidth]
}
set dbu [$block getDbUnitsPerMicron]
utl::info FLW 152 [format "Shared leaf registers: %d placed side by side at (%.1f, %.1f) um." \
  [llength $leaf_members] [expr {double($x - $width) / $dbu}] [expr {double($y) / $dbu}]]
