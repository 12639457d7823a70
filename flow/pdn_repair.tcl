# M8 straps across the memory columns first, so that their via arrays are repaired too
source [file join [file dirname [info script]] pdn_memory_mesh.tcl]

# M8 to M9 cuts of the rail stacks inside the mesh's own arrays
# each M8 strap lies over a rail of its net, so where an M9 strap crosses it the rail's via
# stack puts its M8 to M9 cuts inside the mesh's via array, closer than the cut spacing. Where
# the two vias overlap, the stack's M8 landing lies on the strap, so the smaller via is taken
# out and the array joins the two layers alone.
proc cut_count {via} {
  set count 0
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getType] eq "CUT"} {
      incr count
    }
  }
  return $count
}

set removed 0
foreach net_name {VDD VSS} {
  set arrays {}
  set stacks {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M8"} {
        continue
      }
      if {[cut_count $via] > 2} {
        dict lappend arrays [$box xCenter] $box
      } else {
        lappend stacks $box
      }
    }
  }
  foreach box $stacks {
    if {![dict exists $arrays [$box xCenter]]} {
      continue
    }
    foreach array [dict get $arrays [$box xCenter]] {
      if {[$box yMin] <= [$array yMax] && [$box yMax] >= [$array yMin]} {
        odb::dbSBox_destroy $box
        incr removed
        break
      }
    }
  }
}
utl::info FLW 120 "Removed $removed rail stack vias from M8 to M9 inside the mesh's via arrays."

# each column's pairs are whole: as many M9 straps of VDD as of VSS
set m9_straps {}
foreach net_name {VDD VSS} {
  dict set m9_straps $net_name 0
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        dict incr m9_straps $net_name
      }
    }
  }
}
if {[dict get $m9_straps VDD] != [dict get $m9_straps VSS] || [dict get $m9_straps VDD] == 0} {
  utl::error FLW 121 "M9 straps: [dict get $m9_straps VDD] of VDD and [dict get $m9_straps VSS] of VSS."
}
utl::info FLW 122 "M9 straps: [dict get $m9_straps VDD] pairs."

source [file join [file dirname [info script]] check_grid.tcl]
