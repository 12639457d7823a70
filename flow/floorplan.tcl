set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_height [expr {$core_top - $core_y}]

# index of a memory within its kind: the generate index, else the queue and bank or the half
proc memory_index {name} {
  if {[regexp {\[([0-9]+)\\?\][^\[]*$} $name -> index]} {
    return $index
  }
  if {[regexp {(sq|cq)_bank([0-9])} $name -> queue bank]} {
    return [expr {($queue eq "cq") * 2 + $bank}]
  }
  if {[regexp {(low|high)_} $name -> half]} {
    return [expr {$half eq "high"}]
  }
  error "memory $name has no index in its name"
}

# memories by master and index
proc memories {master_name count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set index [memory_index [$inst getName]]
    if {[dict exists $found $index]} {
      error "memories [$inst getName] and [[dict get $found $index] getName] share index $index"
    }
    dict set found $index $inst
  }
  if {[lsort -integer [dict keys $found]] ne [lsearch -all [lrepeat $count x] x]} {
    error "expected $count instances of $master_name indexed 0 to [expr {$count - 1}], found [dict keys $found]"
  }
  return $found
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# macro pins lie on M4 tracks when the origin is a multiple of the M4 pitch
proc on_track {y} {
  expr {round($y / 0.048) * 0.048}
}

# stack instances upward from y
# the lowest read data pin lies 48 nm above a memory's lower edge, and the M4 obstruction of
# the memory below, as wide metal, wants 72 nm to it; stacked memories keep two M4 pitches apart
set stack_gap 0.096
proc place_column {instances x y orientation} {
  global stack_gap
  foreach inst $instances {
    set height [lindex [master_size [[$inst getMaster] getName]] 1]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    set y [expr {$y + $height + $stack_gap}]
  }
}

set tags [memories fakeram_256x64 8]
set records [memories fakeram_256x128 8]
set contexts [memories fakeregfile_128x64 4]
set staging [memories fakeram7_64x256 2]
lassign [master_size fakeram_256x64] tag_width tag_height
lassign [master_size fakeram_256x128] record_width record_height
lassign [master_size fakeregfile_128x64] context_width context_height
lassign [master_size fakeram7_64x256] staging_width staging_height

# column plan, west to east
# the west band holds the parser, response builder and posting unit, the record channel the
# record write data and read bank mux, the tag channel the lookup and completion logic.
set west_band 16.6
set record_channel 16.0
set tag_channel 20.0

set context_x [expr {$core_x + $west_band}]
set record_a_x [expr {$context_x + $context_width}]
set record_b_x [expr {$record_a_x + $record_width + $record_channel}]
set tag_a_x [expr {$record_b_x + $record_width}]
set tag_b_x [expr {$tag_a_x + $tag_width + $tag_channel}]
# the gap between the two staging memories would leave a notch against the tag column's edge,
# so the staging pair stands the same gap off that column
set staging_x [expr {$tag_b_x + $tag_width + $stack_gap}]

# tag bank 0 (even macros) west of the tag channel, bank 1 east of it, each topped by a record
set column_height [expr {4 * $tag_height + $record_height + 4 * $stack_gap}]
set column_y [on_track [expr {$core_y + ($core_height - $column_height) / 2}]]
set bank0 {}
set bank1 {}
foreach index {0 2 4 6} {
  lappend bank0 [dict get $tags $index]
  lappend bank1 [dict get $tags [expr {$index + 1}]]
}
place_column [concat $bank0 [list [dict get $records 6]]] $tag_a_x $column_y MY
place_column [concat $bank1 [list [dict get $records 7]]] $tag_b_x $column_y R0

# record columns face the record channel
set record_column_y [on_track [expr {$core_y + ($core_height - 3 * $record_height - 2 * $stack_gap) / 2}]]
place_column [lmap index {0 2 4} {dict get $records $index}] $record_a_x $record_column_y MY
place_column [lmap index {1 3 5} {dict get $records $index}] $record_b_x $record_column_y R0

# context regfiles face the posting logic in the west band
set context_y [on_track [expr {$core_y + ($core_height - 4 * $context_height - 3 * $stack_gap) / 2}]]
place_column [lmap index {0 1 2 3} {dict get $contexts $index}] $context_x $context_y R0

# staging at mid-height, low half below, facing the command-out logic
set staging_y [on_track [expr {$core_y + ($core_height - 2 * $staging_height - $stack_gap) / 2}]]
place_column [lmap index {0 1} {dict get $staging $index}] $staging_x $staging_y MY

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# partial blockages in the narrow channels, set when global routing overflows there
if {$::env(CHANNEL_MAX_DENSITY) ne ""} {
  set halo $::env(MACRO_HALO)
  foreach {left right} [list [expr {$record_a_x + $record_width}] $record_b_x [expr {$tag_a_x + $tag_width}] $tag_b_x] {
    create_blockage -region [list [expr {$left + $halo}] $column_y [expr {$right - $halo}] [expr {$column_y + $column_height}]] \
      -max_density $::env(CHANNEL_MAX_DENSITY)
  }
}

# ports of one interface, scalars first, then each bus in bit order
proc interface_ports {prefix} {
  set scalars {}
  set buses {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {![string match $prefix* $name]} {
      continue
    }
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
      dict lappend buses $bus [list $bit $name]
    } else {
      lappend scalars $name
    }
  }
  set ordered [lsort $scalars]
  foreach bus [lsort [dict keys $buses]] {
    foreach entry [lsort -integer -index 0 [dict get $buses $bus]] {
      lappend ordered [lindex $entry 1]
    }
  }
  if {$ordered eq ""} {
    error "no ports named $prefix*"
  }
  return $ordered
}

# pins along an edge from start at a fixed pitch
proc place_pins_along {edge names start pitch} {
  global core_x core_y core_right core_top
  set position $start
  foreach name $names {
    switch $edge {
      west {
        place_pin -pin_name $name -layer M4 -location [list $core_x $position] -force_to_die_boundary
      }
      east {
        place_pin -pin_name $name -layer M4 -location [list $core_right $position] -force_to_die_boundary
      }
      north {
        place_pin -pin_name $name -layer M5 -location [list $position $core_top] -force_to_die_boundary
      }
    }
    set position [expr {$position + $pitch}]
  }
}

# west edge: responses to the south, capsules to the north
set edge_margin 2.0
set west_pins [concat [interface_ports rsp_out_] [interface_ports cap_in_]]
set west_pitch [expr {($core_height - 2 * $edge_margin) / [llength $west_pins]}]
place_pins_along west $west_pins [expr {$core_y + $edge_margin}] $west_pitch

# east edge: completions to the south, commands beside the staging buffer
set east_pins [concat [interface_ports cpl_in_] [interface_ports cmd_out_]]
set east_pitch [expr {($core_height - 2 * $edge_margin) / [llength $east_pins]}]
place_pins_along east $east_pins [expr {$core_y + $edge_margin}] $east_pitch

# north edge: clk above the tag channel, where the clock trunk runs south
set clock_x [expr {$tag_a_x + $tag_width + $tag_channel / 2}]
set north_pitch 0.8
set west_of_clock [concat [interface_ports scan_in] [list scan_en rst_n]]
set east_of_clock [concat [list reg_clk reg_rst_n] [interface_ports reg_req] [interface_ports reg_we] \
  [interface_ports reg_addr] [interface_ports reg_wdata] [interface_ports reg_ack] [interface_ports reg_rdata] \
  [interface_ports scan_out]]
place_pins_along north [list clk] $clock_x $north_pitch
place_pins_along north $west_of_clock [expr {$clock_x - $north_pitch * [llength $west_of_clock]}] $north_pitch
place_pins_along north $east_of_clock [expr {$clock_x + $north_pitch}] $north_pitch

set placed [llength [concat $west_pins $east_pins $west_of_clock $east_of_clock]]
if {$placed + 1 != [llength [$block getBTerms]]} {
  error "placed [expr {$placed + 1}] of [llength [$block getBTerms]] ports"
}
