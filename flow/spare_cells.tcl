set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# one group
# kit cells for the fixes that control logic needs, a tie cell for their inputs and a scan
# flop; the counts are per group
set group_cells {
  inv     INVx2_ASAP7_75t_R   2
  buf     BUFx2_ASAP7_75t_R   1
  nand2   NAND2x1_ASAP7_75t_R 1
  nor2    NOR2x1_ASAP7_75t_R  1
  and2    AND2x2_ASAP7_75t_R  1
  or2     OR2x2_ASAP7_75t_R   1
  aoi21   AOI21x1_ASAP7_75t_R 1
  oai21   OAI21x1_ASAP7_75t_R 1
  xor2    XOR2x1_ASAP7_75t_R  1
  flop    SDFHx1_ASAP7_75t_R  1
}
# the groups beside the anchors of SPARE_STRONG_ANCHORS carry x4 gates as well: a change there
# drives registers whose slack the 1 GHz clock leaves small, and no cell may be resized in it
set strong_cells {
  and2x4  AND2x4_ASAP7_75t_R  1
  or2x4   OR2x4_ASAP7_75t_R   1
  invx4   INVx4_ASAP7_75t_R   1
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
foreach {kind name count} [concat $group_cells $strong_cells] {
  if {[$db findMaster $name] eq "NULL"} {
    error "spare cell $name is not in the libraries"
  }
}

# free area
# the core less every macro and its halo, sampled on a square lattice
set reach [expr {round($::env(SPARE_REACH_UM) * $dbu)}]
set step [expr {round($::env(SPARE_SAMPLE_UM) * $dbu)}]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set core [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set samples {}
for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
  for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
    set free 1
    foreach box $macro_boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend samples [list $x $y]
    }
  }
}
if {$samples eq ""} {
  error "no free area for spare cells"
}

# sites
# anchors first: groups beside the registers of the units where fixes are most likely, each
# pattern's groups spread around the centre of its registers
set sites {}
set anchor_groups $::env(SPARE_ANCHOR_GROUPS)
source [file join [file dirname [info script]] shared_leaf_registers.tcl]
foreach pattern $::env(SPARE_ANCHORS) {
  set xs {}
  set ys {}
  # the anchor shared_leaf stands for the late change's registers (SHARED_LEAF_REGISTERS)
  if {$pattern eq "shared_leaf"} {
    set anchor_registers [shared_leaf_members]
  } else {
    set anchor_registers {}
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
        lappend anchor_registers $inst
      }
    }
  }
  foreach inst $anchor_registers {
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {$xs eq ""} {
    error "spare anchor $pattern matches no register"
  }
  set center_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set center_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set spread [expr {round($::env(SPARE_ANCHOR_SPREAD_UM) * $dbu)}]
  for {set index 0} {$index < $anchor_groups} {incr index} {
    set offset [expr {($index - ($anchor_groups - 1) / 2.0) * $spread}]
    set target_y [expr {round($center_y + $offset)}]
    set best ""
    foreach sample $samples {
      lassign $sample x y
      set distance [expr {abs($x - $center_x) + abs($y - $target_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $sample
        set best_distance $distance
      }
    }
    lappend sites [concat $best [list $pattern]]
  }
  utl::info FLW 130 [format "Spare anchor %s: %d registers centred at (%.1f, %.1f) um." $pattern [llength $xs] \
    [expr {double($center_x) / $dbu}] [expr {double($center_y) / $dbu}]]
}

# the rest cover the free area: each new site is the sample farthest from every site so far,
# until no sample lies farther than the reach from its nearest group
set nearest {}
foreach sample $samples {
  lassign $sample x y
  set distance inf
  foreach site $sites {
    set distance [expr {min($distance, abs($x - [lindex $site 0]) + abs($y - [lindex $site 1]))}]
  }
  lappend nearest $distance
}
while {1} {
  set farthest [lsort -real -decreasing -index 1 [lmap sample $samples distance $nearest {list $sample $distance}]]
  lassign [lindex $farthest 0] sample distance
  if {$distance <= $reach} {
    break
  }
  lappend sites [concat $sample [list cover]]
  lassign $sample site_x site_y
  set nearest [lmap sample $samples distance $nearest {
    expr {min($distance, abs([lindex $sample 0] - $site_x) + abs([lindex $sample 1] - $site_y))}
  }]
}
set worst [tcl::mathfunc::max {*}$nearest]

# groups
# the cells of a group stand side by side in one row, the tie cell first, and the detailed
# placer makes them legal; the gates and tie cells are kept from every resizer and repair
# step, and the flops stay free, since the clock tree builder stops on a kept sink. The flops
# take the clock port's net here and the scan stitch that follows gives them their scan
# input and enable, so that they are clocked and shifted like every other flop.
set clock_net [[$block findBTerm $::env(SPARE_CLOCK_PORT)] getNet]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set group 0
set cells 0
set area 0
foreach site $sites {
  lassign $site x y origin
  incr group
  set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
  set tie [odb::dbInst_create $block $tie_master spare_${group}_tie]
  set tie_net [odb::dbNet_create $block spare_${group}_tie_low]
  [$tie findITerm L] connect $tie_net
  set members [list $tie]
  set cell_list $group_cells
  if {$origin in $::env(SPARE_STRONG_ANCHORS)} {
    set cell_list [concat $group_cells $strong_cells]
  }
  foreach {kind name count} $cell_list {
    for {set index 1} {$index <= $count} {incr index} {
      set suffix [expr {$count > 1 ? "${kind}_$index" : $kind}]
      set inst [odb::dbInst_create $block [$db findMaster $name] spare_${group}_$suffix]
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || $pin in {SI SE}} {
          continue
        }
        if {$pin eq "CLK"} {
          $iterm connect $clock_net
        } else {
          $iterm connect $tie_net
        }
      }
      lappend members $inst
    }
  }
  foreach inst $members {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set master [$inst getMaster]
    incr x [$master getWidth]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {![$master isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  $tie_net setDoNotTouch 1
  incr cells [llength $members]
}
utl::info FLW 131 [format "Spare cells: %d groups (%d beside anchors), %d cells, %.1f um2; every free point lies within %.1f um of a group." \
  $group [expr {[llength $::env(SPARE_ANCHORS)] * $anchor_groups}] $cells $area [expr {double($worst) / $dbu}]]
