# memory clock gates onto the register tree
# each gate taken off before the tree (clock_tree_prepare.tcl) is joined to the feed of the
# nearest leaf buffer that drives registers of the same clock port without a clock gate or an
# inversion on the way; it stands beside its memory's clock pin since placement
# (memory_clock_gates_place.tcl) and drives that pin alone. It is fed MACRO_CLOCK_ADVANCE buffer levels above that leaf's own input and, at
# about the delay of a buffer, takes that buffer's place, so that the memory is clocked that
# much ahead of the registers around it: the memories ask 50 ps of hold at every input, which
# the registers' clock-to-output alone does not give, while their inputs keep setup slack to
# spare. The gate's enable is then sampled one level above the leaves, which is what it
# costs the enable paths. Each gate must be of MEMORY_CLOCK_GATE_MIN_DRIVE or stronger, since
# a weaker one breaks the slew limit on the macro's clock pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc net_driver {net} {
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

# the clock port behind a net through buffers, or "" past a gate or an odd count of inverters
proc ungated_source {net} {
  set inverted 0
  while {1} {
    set source [net_driver $net]
    if {$source eq ""} {
      return ""
    }
    if {[string match *dbBTerm* $source]} {
      return [expr {$inverted ? "" : [$source getName]}]
    }
    set inst [$source getInst]
    set master_name [[$inst getMaster] getName]
    set input [input_iterm $inst]
    if {![regexp {^(BUF|CKINV|INV)} $master_name] || $input eq ""} {
      return ""
    }
    set inverted [expr {$inverted ^ [string match *INV* $master_name]}]
    set net [$input getNet]
  }
}

# leaf buffers by clock port
set leaves {}
set seen {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [$block findITerm [get_full_name $pin]]
  if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  set net [$iterm getNet]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set driver [net_driver $net]
  if {$driver eq "" || [string match *dbBTerm* $driver] || [input_iterm [$driver getInst]] eq ""} {
    continue
  }
  set port [ungated_source $net]
  if {$port ne ""} {
    dict lappend leaves $port [$driver getInst]
  }
}

# each gate beside its pin, fed from above the nearest leaf
set attached 0
foreach entry $::memory_clock_gates {
  lassign $entry gate_name inst_name pin_name net_name
  set gate [$block findInst $gate_name]
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set master_name [[$gate getMaster] getName]
  if {![regexp {^ICGx(\d+)} $master_name -> drive] || $drive < $::env(MEMORY_CLOCK_GATE_MIN_DRIVE)} {
    error "$gate_name ($master_name) is weaker than ICGx$::env(MEMORY_CLOCK_GATE_MIN_DRIVE) for $inst_name/$pin_name"
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach load [$gated_net getITerms] {
    if {[$load isInputSignal]} {
      lappend loads [$load getName]
    }
  }
  if {$loads ne [list [$iterm getName]]} {
    error "$gate_name drives [join $loads {, }], not $inst_name/$pin_name alone"
  }
  set port [ungated_source [$block findNet $net_name]]
  if {$port eq "" || ![dict exists $leaves $port]} {
    error "no leaf of the tree for $gate_name, which was on $net_name"
  }
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set nearest_distance 0
  foreach leaf [dict get $leaves $port] {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }

  set feed [[input_iterm $nearest] getNet]
  for {set level 0} {$level < $::env(MACRO_CLOCK_ADVANCE)} {incr level} {
    set source [net_driver $feed]
    if {$source eq "" || [string match *dbBTerm* $source] || ![regexp {^BUF} [[[$source getInst] getMaster] getName]]} {
      break
    }
    set feed [[input_iterm [$source getInst]] getNet]
  }

  # the gate already stands beside the pin; its distance is reported
  incr attached
  [$gate findITerm CLK] connect $feed
  $gated_net setSigType CLOCK
  set gate_box [$gate getBBox]
  set gate_distance [expr {max(0, [$gate_box xMin] - $pin_x, $pin_x - [$gate_box xMax]) + \
    max(0, [$gate_box yMin] - $pin_y, $pin_y - [$gate_box yMax])}]
  utl::info FLW 111 [format "%s/%s gated by %s (%s) %.1f um from the pin, fed from %s above leaf buffer %s %.1f um away." \
    $inst_name $pin_name $gate_name $master_name [expr {double($gate_distance) / $dbu}] [$feed getName] \
    [$nearest getName] [expr {double($nearest_distance) / $dbu}]]
}
utl::info FLW 112 "Joined $attached memory clock gates to the register tree."
global_connect
