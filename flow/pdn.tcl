# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_width [expr {$core_right - $core_x}]
set pitch $::env(STRAP_PITCH)
set strap_width 1.6
set strap_spacing 1.6

# rails
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M9 straps by column
# the macro edges cut the core into upright columns: row regions, channels, the regfile column
# and the memory columns. Each gets at least one VDD and VSS pair, so that no rail is left
# without a crossing strap, and one for each whole STRAP_PITCH of its width: pairs crammed
# closer than that were dropped in part by the grid generator without an error.
set edges [list $core_x $core_right]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend edges [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]
  }
}
set edges [lsort -real -unique $edges]
set pair_width [expr {2 * $strap_width + $strap_spacing}]
for {set i 0} {$i < [llength $edges] - 1} {incr i} {
  set left [lindex $edges $i]
  set width [expr {[lindex $edges [expr {$i + 1}]] - $left}]
  if {$width < $pair_width} {
    continue
  }
  set pairs [expr {max(1, int($width / $pitch))}]
  for {set pair 0} {$pair < $pairs} {incr pair} {
    set center [expr {$left - $core_x + ($pair + 0.5) * $width / $pairs}]
    add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch [expr {2 * $pair_width}] \
      -offset [expr {$center - ($strap_width + $strap_spacing) / 2}] -starts_with POWER -number_of_straps 1
  }
}

# rails reach M9 through via stacks, two cuts wide to leave M3 to M7 to the signals
# the stacked cuts take a wider pitch, or V6 breaks the deck's spacing
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.078 -max_columns 2

# M8 mesh
# M8 carries no signals, and it is the only layer that spreads current across the M9 straps.
# Each strap lies over a rail of its own net, 0.288 um wide (M8_MESH_WIDTH), which leaves it
# 0.11 um from the landing of a stack on the next rail; wider straps cut more gaps round the
# other net's stacks over the memories. A VDD and VSS pair repeats every six rows
# (M8_MESH_PITCH), so that each 50 um bump feeds the memory columns beside it within the drop
# limit. It is a grid of its own, as the rails would otherwise count the gaps between M8
# straps as unconnected channels.
define_pdn_grid -name mesh -voltage_domains CORE
add_pdn_stripe -grid mesh -layer M8 -width $::env(M8_MESH_WIDTH) -spacing [expr {0.81 - $::env(M8_MESH_WIDTH)}] \
  -pitch $::env(M8_MESH_PITCH) -offset 0.27 -starts_with POWER
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch 0.114

# memories: their M4 supply pins reach the M9 straps above them through via stacks
define_pdn_grid -name memories -voltage_domains CORE -macro -default -grid_over_boundary
add_pdn_connect -grid memories -layers {M4 M9} -cut_pitch 0.078 -max_columns 2
