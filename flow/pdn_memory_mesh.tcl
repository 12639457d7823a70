# M8 mesh across the memory columns
# The mesh grid is a core grid, so its M8 straps stop at the memories' keep-outs, and an M9
# strap over a memory column is joined to the rest of the grid only at the core's top and
# bottom edges. A feed point on such a strap then drives the logic through up to 270 um of M9.
# This script carries each M8 strap of the mesh pattern across the columns: it fills the gaps
# between the mesh's own pieces, steps round the other net's shapes on M8 (the via stacks from
# the memories' M4 pins to M9, which the memories need more than an unbroken row: taking out
# those in the way raised the drop at the register files), and joins each new piece to the M9
# straps of its net that it crosses with the mesh's own via array. The stack vias that the
# arrays overlap are taken out by the repair that follows.

proc mesh_layer_boxes {net layer} {
  # every shape of the net on the layer, vias' landings included, as {x1 y1 x2 y2}
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        if {[[$box getTechLayer] getName] eq $layer} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      foreach shape [$via getBoxes] {
        if {[[$shape getTechLayer] getName] eq $layer} {
          lappend boxes [list [expr {[$box xCenter] + [$shape xMin]}] [expr {[$box yCenter] + [$shape yMin]}] \
            [expr {[$box xCenter] + [$shape xMax]}] [expr {[$box yCenter] + [$shape yMax]}]]
        }
      }
    }
  }
  return $boxes
}

proc mesh_subtract {intervals cuts} {
  # intervals less the cut intervals, each a sorted list of {low high}
  set result {}
  foreach interval $intervals {
    set pieces [list $interval]
    foreach cut $cuts {
      set next {}
      foreach piece $pieces {
        lassign $piece low high
        lassign $cut cut_low cut_high
        if {$cut_high <= $low || $cut_low >= $high} {
          lappend next $piece
          continue
        }
        if {$cut_low > $low} {
          lappend next [list $low $cut_low]
        }
        if {$cut_high < $high} {
          lappend next [list $cut_high $high]
        }
      }
      set pieces $next
    }
    lappend result {*}$pieces
  }
  return $result
}

proc mesh_array_via {block} {
  # the mesh's own M8 to M9 array: bottom layer M8 and more than two cuts
  foreach via [$block getVias] {
    if {[[$via getBottomLayer] getName] ne "M8"} {
      continue
    }
    set cuts 0
    foreach shape [$via getBoxes] {
      if {[[$shape getTechLayer] getType] eq "CUT"} {
        incr cuts
      }
    }
    if {$cuts > 2} {
      return $via
    }
  }
  return NULL
}

proc mesh_across_memories {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set width [expr {round($::env(M8_MESH_WIDTH) * $dbu)}]
  set pitch [expr {round($::env(M8_MESH_PITCH) * $dbu)}]
  # side clearance to the other net's shapes: the layer's spacing with margin; end clearance larger
  set side_clearance [expr {round(0.06 * $dbu)}]
  set end_clearance [expr {round(0.10 * $dbu)}]
  set shortest [expr {round(1.0 * $dbu)}]
  # the net's own shapes closer than the layer's spacing (0.04 um) are joined to a new piece by a
  # bridge that stands at least one minimum step (0.04 um) beyond the piece's edge
  set join_distance [expr {round(0.05 * $dbu)}]
  set min_step [expr {round(0.04 * $dbu)}]

  set array [mesh_array_via $block]
  if {$array eq "NULL"} {
    utl::error FLW 130 "No M8 to M9 via array of the mesh found."
  }
  set pieces_total 0
  set vias_total 0
  set bridges_total 0
  foreach {net_name other_name} {VDD VSS VSS VDD} {
    set net [$block findNet $net_name]
    set other [[ord::get_db_block] findNet $other_name]

    # M9 straps of the net: upright shapes that span most of the core
    set straps {}
    foreach box [mesh_layer_boxes $net M9] {
      lassign $box x1 y1 x2 y2
      if {$y2 - $y1 > ([$core dy] / 2)} {
        lappend straps [list $x1 $x2]
      }
    }
    if {[llength $straps] < 2} {
      utl::error FLW 131 "Net $net_name has [llength $straps] M9 straps."
    }
    set straps [lsort -integer -index 0 $straps]
    set span_low [lindex $straps 0 0]
    set span_high [lindex $straps end 1]

    # rows of the mesh pattern: the bottom edges of the net's full-width M8 straps, by pitch
    set own [mesh_layer_boxes $net M8]
    set phase {}
    foreach box $own {
      lassign $box x1 y1 x2 y2
      if {$y2 - $y1 == $width} {
        dict set phase [expr {($y1 - [$core yMin]) % $pitch}] 1
      }
    }
    if {[dict size $phase] != 1} {
      utl::error FLW 132 "Net $net_name has M8 straps at [dict size $phase] phases of the mesh pitch."
    }
    set row_offset [lindex [dict keys $phase] 0]
    set obstacles [mesh_layer_boxes $other M8]

    for {set bottom [expr {[$core yMin] + $row_offset}]} {$bottom + $width <= [$core yMax]} {incr bottom $pitch} {
      set top [expr {$bottom + $width}]
      # gaps of the row between the net's own M8 shapes on it
      set covered {}
      foreach box $own {
        lassign $box x1 y1 x2 y2
        if {$y1 <= $bottom && $y2 >= $top} {
          lappend covered [list $x1 $x2]
        }
      }
      set gaps [mesh_subtract [list [list $span_low $span_high]] $covered]
      # the other net's shapes near the row cut the gaps
      set blocked {}
      foreach box $obstacles {
        lassign $box x1 y1 x2 y2
        if {$y2 + $side_clearance > $bottom && $y1 - $side_clearance < $top} {
          lappend blocked [list [expr {$x1 - $end_clearance}] [expr {$x2 + $end_clearance}]]
        }
      }
      foreach piece [mesh_subtract $gaps $blocked] {
        lassign $piece low high
        if {$high - $low < $shortest} {
          continue
        }
        set swire [odb::dbSWire_create $net ROUTED]
        set m8 [[ord::get_db_tech] findLayer M8]
        odb::dbSBox_create $swire $m8 $low $bottom $high $top STRIPE
        incr pieces_total
        foreach box $own {
          lassign $box x1 y1 x2 y2
          if {$x1 < $low || $x2 > $high || $y2 < $bottom - $join_distance || $y1 > $top + $join_distance} {
            continue
          }
          if {$y1 >= $bottom && $y2 <= $top} {
            continue
          }
          set bridge_low [expr {$y1 < $bottom ? min($y1, $bottom - $min_step) : $bottom}]
          set bridge_high [expr {$y2 > $top ? max($y2, $top + $min_step) : $top}]
          odb::dbSBox_create $swire $m8 $x1 $bridge_low $x2 $bridge_high STRIPE
          incr bridges_total
        }
        foreach strap $straps {
          lassign $strap x1 x2
          if {$x1 >= $low && $x2 <= $high} {
            odb::dbSBox_create $swire $array [expr {($x1 + $x2) / 2}] [expr {($bottom + $top) / 2}] STRIPE
            incr vias_total
          }
        }
      }
    }
  }
  utl::info FLW 133 "Added $pieces_total M8 strap pieces across the memory columns, with $vias_total via arrays to M9 and $bridges_total bridges to the net's own shapes."
}

mesh_across_memories
