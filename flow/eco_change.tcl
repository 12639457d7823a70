set start_time [clock seconds]
proc step_done {name} {
  utl::info FLW 120 [format "ECO step %s done at %d s." $name [expr {[clock seconds] - $::start_time}]]
}

# signed-off database of the base revision
source $::env(SCRIPTS_DIR)/load.tcl
if {[env_var_exists_and_non_empty PLATFORM_TCL]} {
  source $::env(PLATFORM_TCL)
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE_ODB)
read_sdc $::env(ECO_BASE_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)
step_done load

# the change
# the re-execution event is the next state of the retry hit counter (valid, base replay
# decision, stored retry bit and the synchronous reset); the revision turns that event from a
# replay into a send with an allocation
set change_module u_lookup
set event_register cnt_retry_hit
set set_registers {decision_send alloc_pending}
set clear_registers {decision_replay cnt_replay}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

# the register by its RTL name, which synthesis extends with the kind of flop
proc register {name} {
  set pattern "^[string map {. \\.} $::change_module]\\.$name\(\\$.*\)?\$"
  set found {}
  foreach cell [all_registers -cells] {
    if {[regexp $pattern [get_full_name $cell]]} {
      lappend found [$::block findInst [get_full_name $cell]]
    }
  }
  if {[llength $found] != 1} {
    error "register $::change_module.$name: [llength $found] flops match"
  }
  return [lindex $found 0]
}

# a flop without enable pins on a clock without a gate: its D pin carries its whole next state
proc data_pin {flop} {
  foreach mterm [[$flop getMaster] getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && [$mterm getName] ni {CLK D SE SI}} {
      error "[$flop getName] ([[$flop getMaster] getName]) has input [$mterm getName]"
    }
  }
  set net [[$flop findITerm CLK] getNet]
  while {1} {
    set source [driver $net]
    if {$source eq ""} {
      error "the clock of [$flop getName] has no driver"
    }
    if {[string match *dbBTerm* $source]} {
      break
    }
    set inst [$source getInst]
    if {![regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} {
      error "the clock of [$flop getName] passes [$inst getName] ([[$inst getMaster] getName])"
    }
    set net [[input_iterm $inst] getNet]
  }
  return [$flop findITerm D]
}

set event_net [[data_pin [register $event_register]] getNet]
utl::info FLW 121 "re-execution event: net [$event_net getName]"

# each distinct next-state net gets one gate; registers that share one share the gate
set groups {}
foreach {kind names} [list set $set_registers clear $clear_registers] {
  foreach name $names {
    set pin [data_pin [register $name]]
    dict lappend groups [list $kind [[$pin getNet] getName]] $pin
  }
}

# drive strengths, smallest first, and the flavours that sizing may try
set families {set OR2 clear AND2 invert INV}
set flavours {R L SL}
proc masters {family flavour} {
  set found {}
  foreach lib [$::db getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp "^${family}x(\\d+)_ASAP7_75t_${flavour}\$" [$master getName] -> drive]} {
        lappend found [list $drive $master]
      }
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

proc add_gate {name family inputs output} {
  set inst [odb::dbInst_create $::block [lindex [masters $family R] 0] $name]
  set index 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect [lindex $inputs $index]
      incr index
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  return $inst
}

global_route -start_incremental
set added {}
set touched [list $event_net]
set retry_low ""
foreach key [dict keys $groups] {
  lassign $key kind net_name
  set pins [dict get $groups $key]
  set register_name [regsub {\$.*} [string range [[[lindex $pins 0] getInst] getName] [string length $change_module.] end] ""]
  set old_net [$block findNet $net_name]
  set new_net [odb::dbNet_create $block eco_${register_name}_next]
  if {$kind eq "set"} {
    lappend added [add_gate eco_or_$register_name [dict get $families set] [list $old_net $event_net] $new_net]
  } else {
    if {$retry_low eq ""} {
      set retry_low [odb::dbNet_create $block eco_${event_register}_n]
      lappend added [add_gate eco_inv_$event_register [dict get $families invert] [list $event_net] $retry_low]
    }
    lappend added [add_gate eco_and_$register_name [dict get $families clear] [list $old_net $retry_low] $new_net]
  }
  foreach pin $pins {
    $pin disconnect
    $pin connect $new_net
    utl::info FLW 122 "[[$pin getInst] getName]/D: [$old_net getName] -> [$new_net getName]"
  }
  lappend touched $old_net
}
step_done edit

# free sites
# fill cells and the gaps that the new gates leave, by row, as {x width fill_cell} in x order
set free_rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    lassign [$inst getLocation] x y
    dict lappend free_rows $y [list $x [$master getWidth] $inst]
  }
}
foreach y [dict keys $free_rows] {
  dict set free_rows $y [lsort -integer -index 0 [dict get $free_rows $y]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the centre of the pins that a gate joins, new gates at their own targets
proc target {gate} {
  set xs {}
  set ys {}
  foreach iterm [$gate getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst eq $gate} {
        continue
      }
      if {[dict exists $::targets $inst]} {
        lassign [dict get $::targets $inst] x y
      } elseif {[lsearch -exact $::added $inst] < 0} {
        lassign [center $inst] x y
      } else {
        continue
      }
      lappend xs $x
      lappend ys $y
    }
  }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# the gate takes the nearest run of free sites that fits it; the fill cells there are removed
# and what the gate leaves of the run stays free
set search_rows 20
set removed_fill {}
proc place_gate {gate} {
  lassign [dict get $::targets $gate] target_x target_y
  set width [[$gate getMaster] getWidth]
  set height $::row_height
  set best ""
  set best_distance 0
  dict for {y spans} $::free_rows {
    if {abs($y + $height / 2 - $target_y) > $::search_rows * $height} {
      continue
    }
    set count [llength $spans]
    for {set first 0} {$first < $count} {incr first} {
      set x [lindex $spans $first 0]
      if {abs($x - $target_x) > 4 * $::search_rows * $height} {
        continue
      }
      set end $x
      set last $first
      while {$last < $count && [lindex $spans $last 0] == $end} {
        set end [expr {$end + [lindex $spans $last 1]}]
        if {$end - $x >= $width} {
          break
        }
        incr last
      }
      if {$end - $x < $width} {
        continue
      }
      set distance [expr {abs($x + $width / 2 - $target_x) + abs($y + $height / 2 - $target_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $y $first $last $end]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "no free sites for [$gate getName] near ([expr {$target_x / $::dbu}], [expr {$target_y / $::dbu}]) um"
  }
  lassign $best y first last end
  set spans [dict get $::free_rows $y]
  set x [lindex $spans $first 0]
  foreach span [lrange $spans $first $last] {
    set fill [lindex $span 2]
    if {$fill ne ""} {
      lappend ::removed_fill [$fill getName]
      odb::dbInst_destroy $fill
    }
  }
  set rest {}
  if {$end > $x + $width} {
    set rest [list [list [expr {$x + $width}] [expr {$end - $x - $width}] ""]]
  }
  dict set ::free_rows $y [lreplace $spans $first $last {*}$rest]
  $gate setOrient [dict get $::row_orient $y]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  utl::info FLW 123 [format "%s (%s) at (%.3f, %.3f) um, %.2f um from the centre of its pins." [$gate getName] \
    [[$gate getMaster] getName] [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}] \
    [expr {double($best_distance) / $::dbu}]]
}

proc free_gate {gate} {
  lassign [$gate getLocation] x y
  set spans [dict get $::free_rows $y]
  lappend spans [list $x [[$gate getMaster] getWidth] ""]
  dict set ::free_rows $y [lsort -integer -index 0 $spans]
  $gate setPlacementStatus NONE
}

# the new gates move alone; every other cell is locked meanwhile
proc legalize {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $::added $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

set targets {}
foreach pass {1 2} {
  set found {}
  foreach gate $added {
    dict set found $gate [target $gate]
  }
  set targets $found
}
foreach gate $added {
  place_gate $gate
}
legalize
utl::info FLW 124 "[llength $removed_fill] fill cells removed."
step_done placement

# routing of the nets whose pins changed
foreach gate $added {
  foreach iterm [$gate getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getNet] ni $touched} {
      lappend touched [$iterm getNet]
    }
  }
}
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 126 "[llength $touched] nets to route: [lmap net $touched {$net getName}]"
global_route -end_incremental
step_done global_route

# sizing on global routes
# the smallest RVT gate stays unless a path through it misses setup (with the flow's margin)
# or hold; such a gate takes the next size, then the next flavour, and is placed again
proc gate_slack {gate} {
  foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins [$gate getName]/[[$iterm getMTerm] getName]]
      return [list [get_property $pin slack_max] [get_property $pin slack_min]]
    }
  }
}

set setup_margin [expr {[env_var_exists_and_non_empty SETUP_SLACK_MARGIN] ? $::env(SETUP_SLACK_MARGIN) : 0}]
set sizes {}
foreach gate $added {
  set family [regsub {x\d+_.*} [[$gate getMaster] getName] ""]
  dict set sizes $gate [concat {*}[lmap flavour $flavours {masters $family $flavour}]]
}
while {1} {
  estimate_parasitics -global_routing
  set failing {}
  foreach gate $added {
    lassign [gate_slack $gate] setup hold
    utl::info FLW 125 [format "%s %s: setup slack %.1f, hold slack %.1f (global routes)" [$gate getName] \
      [[$gate getMaster] getName] $setup $hold]
    if {$setup < $setup_margin || $hold < 0} {
      lappend failing $gate
    }
  }
  if {$failing eq ""} {
    break
  }
  global_route -start_incremental
  foreach gate $failing {
    set options [dict get $sizes $gate]
    set next [expr {[lsearch -exact $options [$gate getMaster]] + 1}]
    if {$next >= [llength $options]} {
      error "no size of [$gate getName] meets setup and hold"
    }
    free_gate $gate
    replace_cell [$gate getName] [[lindex $options $next] getName]
    place_gate $gate
  }
  legalize
  global_route -end_incremental
}
step_done sizing

# the router can stop on a pin without an access point (DRT-1231) on nets that the change did
# not touch; their wires are destroyed as well, and the route runs again
set drc_report $reports/6_0_eco_drc.rpt
set attempts 0
while {[catch {detailed_route -output_drc $drc_report -verbose 1} message]} {
  incr attempts
  if {![string match *DRT-1231* $message] || $attempts > 3} {
    error $message
  }
  set stalled {}
  foreach word [regsub -all {[^A-Za-z0-9_.$\\\[\]]+} $message " "] {
    set net [$block findNet $word]
    if {$net ne "NULL" && [$net getWire] ne "NULL" && ![$net isSpecial]} {
      odb::dbWire_destroy [$net getWire]
      lappend stalled $word
    }
  }
  if {$stalled eq ""} {
    error $message
  }
  utl::warn FLW 128 "detailed routing stopped on pin access (DRT-1231); routing again with the wires of $stalled destroyed"
}
step_done detailed_route
check_antennas -report_file $reports/6_0_eco_antennas.log

# fill, supplies and the revision's database
filler_placement -prefix FILLER_ECO_ $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {[file size $drc_report] > 0} {
  write_db $::env(RESULTS_DIR)/6_1_fill-failed.odb
  error "detailed routing left violations, see $drc_report"
}
file copy -force $::env(ECO_BASE_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
write_db $::env(RESULTS_DIR)/6_1_fill.odb
step_done write
