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
# the re-execution event is the next state of the retry hit counter: the lookup's event
# register, set in the cycle of the read data by a done hit of the same signature inside the
# window with retry set, and the synchronous reset; the revision turns that event from a replay
# into a send with an allocation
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

# spare cells
# the change takes free spares of the base, nearest first, and adds, moves or resizes no
# cell; a spare is free while its output is open and its inputs are on its group's tie net
set functions {set or2 clear and2 invert inv}
set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_([a-z0-9]+?)(_\d+)?$} [$inst getName] -> kind]} {
    dict lappend spares $kind $inst
  }
}

proc is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      return 0
    }
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_tie_low [$net getName]])} {
      return 0
    }
  }
  return 1
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

# the centre of the pins on the nets given, and of spares already taken
proc target {nets {insts {}}} {
  set xs {}
  set ys {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      lappend insts [$iterm getInst]
    }
  }
  foreach inst $insts {
    lassign [center $inst] x y
    lappend xs $x
    lappend ys $y
  }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

proc take_spare {function name nets {insts {}}} {
  lassign [target $nets $insts] target_x target_y
  set best ""
  foreach inst [dict get $::spares [dict get $::functions $function]] {
    if {![is_free $inst] || $inst in $::used} {
      continue
    }
    lassign [center $inst] x y
    set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no free spare for $name ($function)"
  }
  utl::info FLW 123 [format "%s: spare %s (%s), %.2f um from the centre of its target." $name [$best getName] \
    [[$best getMaster] getName] [expr {double($best_distance) / $::dbu}]]
  return $best
}

# the spare leaves its tie net for the change's nets; the tie net stays kept for the other
# spares of the group
proc connect_spare {inst inputs output} {
  set tie_net ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set tie_net [$iterm getNet]
    }
  }
  $tie_net setDoNotTouch 0
  $inst setDoNotTouch 0
  set index 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect [lindex $inputs $index]
      incr index
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  $tie_net setDoNotTouch 1
  lappend ::touched $tie_net
}

global_route -start_incremental
set used {}
set touched [list $event_net]
set clear_gates {}
foreach key [dict keys $groups] {
  lassign $key kind net_name
  set pins [dict get $groups $key]
  set register_name [regsub {\$.*} [string range [[[lindex $pins 0] getInst] getName] [string length $change_module.] end] ""]
  set old_net [$block findNet $net_name]
  set new_net [odb::dbNet_create $block eco_${register_name}_next]
  foreach pin $pins {
    $pin disconnect
    $pin connect $new_net
    utl::info FLW 122 "[[$pin getInst] getName]/D: [$old_net getName] -> [$new_net getName]"
  }
  # the gate is taken beside the registers that it feeds, which stand side by side on one leaf
  # with the event register, so that their old next-state wire is kept nearly as it was
  if {$kind eq "set"} {
    set spare [take_spare set $register_name [list $new_net]]
    connect_spare $spare [list $old_net $event_net] $new_net
  } else {
    set spare [take_spare clear $register_name [list $new_net]]
    lappend clear_gates [list $spare $old_net $new_net]
  }
  lappend used $spare
  lappend touched $old_net $new_net
}

# the inverted event feeds the clearing gates, so its spare is chosen between them and the
# event's pins
if {$clear_gates ne ""} {
  set retry_low [odb::dbNet_create $block eco_${event_register}_n]
  set inverter [take_spare invert $event_register [list $event_net] [lmap entry $clear_gates {lindex $entry 0}]]
  connect_spare $inverter [list $event_net] $retry_low
  foreach entry $clear_gates {
    lassign $entry spare old_net new_net
    connect_spare $spare [list $old_net $retry_low] $new_net
  }
  lappend used $inverter
  lappend touched $retry_low
}
step_done edit

# routing of the nets whose pins changed
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set touched [lsort -unique $touched]
utl::info FLW 126 "[llength $touched] nets to route: [lmap net $touched {$net getName}]"
global_route -end_incremental
step_done global_route

# slack through the spares on global routes; the change can't resize them, so this is a
# report, and sign-off judges the extracted layout
proc gate_slack {gate} {
  foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins [$gate getName]/[[$iterm getMTerm] getName]]
      return [list [get_property $pin slack_max] [get_property $pin slack_min]]
    }
  }
}

estimate_parasitics -global_routing
foreach gate $used {
  lassign [gate_slack $gate] setup hold
  lassign [center $gate] gate_x gate_y
  set registers {}
  foreach iterm [[[output_iterm $gate] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      lassign [center $inst] x y
      lappend registers [format "%s at %.2f um" [$inst getName] [expr {double(abs($x - $gate_x) + abs($y - $gate_y)) / $dbu}]]
    }
  }
  utl::info FLW 125 [format "%s %s: setup slack %.1f, hold slack %.1f (global routes); registers fed: %s" [$gate getName] \
    [[$gate getMaster] getName] $setup $hold [expr {$registers eq "" ? "none" : [join $registers ", "]}]]
}
step_done timing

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

# the fill stays as the base has it; supplies and the revision's database
global_connect
check_placement -verbose
if {[file size $drc_report] > 0} {
  write_db $::env(RESULTS_DIR)/6_1_fill-failed.odb
  error "detailed routing left violations, see $drc_report"
}
file copy -force $::env(ECO_BASE_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
write_db $::env(RESULTS_DIR)/6_1_fill.odb
step_done write
