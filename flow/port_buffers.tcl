# a buffer at every port
# timing-driven placement takes some of the port buffers out again, so a data port that meets
# logic directly gets a new one here; ports tied to a constant need none
set ::clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend ::clock_ports [get_full_name $source]
  }
}

# cells on the port's net on the inside that are neither buffers nor constants
proc port_logic {bterm} {
  set logic {}
  foreach iterm [[$bterm getNet] getITerms] {
    set facing [expr {[$bterm getIoType] eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
    set master_name [[[$iterm getInst] getMaster] getName]
    if {$facing && ![regexp {^(BUF|INV|TIE)} $master_name]} {
      lappend logic [$iterm getInst]
    }
  }
  return $logic
}

proc data_ports {} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$bterm getName] ni $::clock_ports} {
      lappend ports $bterm
    }
  }
  return $ports
}

# the new buffer stands at the pin, inside the core, so that the long wire is the logic's
proc pin_location {bterm} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax])}]
  list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

set added 0
foreach bterm [data_ports] {
  if {[port_logic $bterm] ne ""} {
    incr added
    insert_buffer -buffer_cell BUFx3_ASAP7_75t_R -net [get_nets [[$bterm getNet] getName]] \
      -location [pin_location $bterm] -buffer_name port_buffer_$added -net_name port_net_$added
  }
}

utl::info FLW 130 "Buffered $added ports that met logic."

# timing repair may rebuild a cone round a port buffer and tie the port to logic again, so the
# nets between the ports and their buffers are kept as they stand from here on
set kept 0
foreach bterm [data_ports] {
  if {[port_logic $bterm] ne ""} {
    error "port [$bterm getName] still meets logic"
  }
  set_dont_touch [get_nets [[$bterm getNet] getName]]
  incr kept
}
utl::info FLW 131 "Kept the nets of $kept ports as they are."

# a new buffer may drive a long net, such as the scan enable's to its tree and clock gates
repair_design
