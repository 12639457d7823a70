# memory clock pins onto the register tree
# each pin taken off before the tree (clock_tree_prepare.tcl) gets a copy of the nearest leaf
# buffer that drives registers of the same clock port without a clock gate or an inversion
# on the way. The copy drives the memory pin alone, so its 25 fF do not slow that leaf's
# edges. It is fed MACRO_CLOCK_ADVANCE buffer levels above that leaf's own input, so that the
# memory is clocked that much ahead of the registers around it: the memories ask 50 ps of hold
# at every input, which the registers' clock-to-output alone does not give, while their inputs
# keep setup slack to spare.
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

# a copy of the nearest leaf buffer for each pin
set copies 0
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set port [ungated_source [$block findNet $net_name]]
  if {$port eq "" || ![dict exists $leaves $port]} {
    error "no leaf of the tree for $inst_name/$pin_name, which was on $net_name"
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

  # the copy stands at the pin; detailed placement moves it into the rows beside the memory
  incr copies
  set copy [odb::dbInst_create $block [$nearest getMaster] clkbuf_memory_$copies]
  set net [odb::dbNet_create $block clknet_memory_$copies]
  $net setSigType CLOCK
  foreach copy_iterm [$copy getITerms] {
    if {[$copy_iterm isInputSignal]} {
      $copy_iterm connect $feed
    } elseif {[$copy_iterm isOutputSignal]} {
      $copy_iterm connect $net
    }
  }
  $iterm connect $net
  $copy setLocation $pin_x $pin_y
  $copy setPlacementStatus PLACED
  utl::info FLW 111 [format "%s/%s on %s, a copy of leaf buffer %s %.1f um away, fed from %s." $inst_name \
    $pin_name [$copy getName] [$nearest getName] [expr {double($nearest_distance) / $dbu}] [$feed getName]]
}
global_connect
