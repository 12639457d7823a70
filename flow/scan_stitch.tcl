set block [ord::get_db_block]
set db [ord::get_db]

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

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc is_port {object} {
  string match *dbBTerm* $object
}

proc is_buffer {inst} {
  regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] has no input"
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the port and edge that clock a flop, through buffers, inverters and clock gates
proc clock_domain {flop} {
  set net [[$flop findITerm CLK] getNet]
  set inverted [string match SDFL* [[$flop getMaster] getName]]
  while {1} {
    set source [driver $net]
    if {$source eq ""} {
      error "clock of [$flop getName] has no driver"
    }
    if {[is_port $source]} {
      return [list [$source getName] [expr {$inverted ? "fall" : "rise"}]]
    }
    set inst [$source getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer $inst]} {
      set inverted [expr {$inverted ^ [string match *INV* $master_name]}]
      set net [input_net $inst]
    } else {
      error "clock of [$flop getName] passes $master_name [$inst getName]"
    }
  }
}

# the clock gate, or the port, whose branch of the tree clocks a flop
proc clock_gate_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {1} {
    set source [driver $net]
    if {[is_port $source]} {
      return [$source getName]
    }
    set inst [$source getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [input_net $inst]
  }
}

# the cell or port behind a net, through buffers and inverters
proc source_of {net} {
  while {1} {
    set source [driver $net]
    if {$source eq "" || [is_port $source]} {
      return $source
    }
    set inst [$source getInst]
    if {![is_buffer $inst]} {
      return $inst
    }
    set net [input_net $inst]
  }
}

# a buffer beside a port, placed at its pin
proc port_buffer {port name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] $name]
  set pin [[lindex [$port getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# the net that carries a scan input inside its port buffer
proc scan_source {port_name index} {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_in_$index]
    $port connect $net
  }
  set readers [loads $net]
  if {[llength $readers] == 1 && [is_buffer [[lindex $readers 0] getInst]]} {
    return [[[[lindex $readers 0] getInst] findITerm Y] getNet]
  }
  set buffer [port_buffer $port scan_in_buffer_$index]
  set inside [odb::dbNet_create $block scan_in_buffered_$index]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inside
  foreach iterm $readers {
    $iterm disconnect
    $iterm connect $inside
  }
  return $inside
}

proc remove_if_unused {net} {
  if {[llength [loads $net]] == 0 && [llength [$net getBTerms]] == 0} {
    set source [driver $net]
    if {$source ne "" && ![is_port $source]} {
      odb::dbInst_destroy [$source getInst]
    }
    odb::dbNet_destroy $net
  }
}

# the input of the port buffer of a scan output, freed from its constant driver
proc scan_sink {port_name index} {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  set net [$port getNet]
  set source [expr {$net eq "NULL" ? "" : [driver $net]}]
  if {$source ne "" && ![is_port $source] && [is_buffer [$source getInst]] && [llength [$net getBTerms]] == 1} {
    set sink [[$source getInst] findITerm A]
    set constant [$sink getNet]
    $sink disconnect
    remove_if_unused $constant
    return $sink
  }

  # the port may share its constant net with others, so it gets a net and a buffer of its own
  $port disconnect
  set own [odb::dbNet_create $block scan_out_$index]
  $port connect $own
  set buffer [port_buffer $port scan_out_buffer_$index]
  [$buffer findITerm Y] connect $own
  if {$net ne "NULL"} {
    remove_if_unused $net
  }
  return [$buffer findITerm A]
}

# scan flops by clock domain
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set domains {}
set domain_of {}
foreach flop $flops {
  set domain [clock_domain $flop]
  dict lappend domains $domain $flop
  dict set domain_of $flop $domain
}

# synchronizer stages, by name and by a data input from another clock domain
set synchronizers {}
foreach flop $flops {
  foreach pattern $::env(SCAN_SYNC_PATTERNS) {
    if {[string match $pattern [$flop getName]]} {
      dict set synchronizers $flop 1
    }
  }
  set data [[$flop findITerm D] getNet]
  if {$data ne "NULL"} {
    set source [source_of $data]
    if {[dict exists $domain_of $source] && [dict get $domain_of $source] ne [dict get $domain_of $flop]} {
      dict set synchronizers $flop 1
    }
  }
}

# chains per domain
# the setting SCAN_CHAIN_CLOCKS names the clock port of each chain in scan port order; the
# constraints time each scan port on that clock.
set chain_clocks $::env(SCAN_CHAIN_CLOCKS)
if {[llength $chain_clocks] != $::env(SCAN_CHAINS)} {
  error "SCAN_CHAIN_CLOCKS names [llength $chain_clocks] chains, not $::env(SCAN_CHAINS)"
}
set chain_indexes {}
dict for {domain members} $domains {
  lassign $domain port edge
  if {$edge ne "rise"} {
    error "[llength $members] flops take the falling edge of $port; the chains hold rising-edge flops only"
  }
  set indexes [lsearch -all $chain_clocks $port]
  if {$indexes eq ""} {
    error "no scan chain for the [llength $members] flops on $port"
  }
  dict set chain_indexes $port $indexes
}

# order by clock gate and location
# a domain's flops are cut into upright stripes of equal count, one a chain. Within a stripe
# the flops behind one clock gate follow each other, since a link between two branches of
# the tree meets their skew in its hold check, and a link within one leaf does not. The
# groups run from north to south by their centres, each in bands of 5 um that alternate
# direction.
proc serpentine {flops direction} {
  set band [expr {5 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed {}
  foreach flop $flops {
    lassign [center $flop] x y
    lappend keyed [list [expr {$y / $band}] $x $flop]
  }
  set bands [lsort -integer -unique [lmap entry $keyed {lindex $entry 0}]]
  if {$direction eq "south"} {
    set bands [lreverse $bands]
  }
  set order {}
  set eastward 1
  foreach band $bands {
    set members [lsort -integer -index 1 [lsearch -all -inline -index 0 -integer $keyed $band]]
    if {!$eastward} {
      set members [lreverse $members]
    }
    lappend order {*}[lmap entry $members {lindex $entry 2}]
    set eastward [expr {!$eastward}]
  }
  return $order
}

set chains {}
dict for {domain members} $domains {
  set indexes [dict get $chain_indexes [lindex $domain 0]]
  set by_x [lsort -integer -index 0 [lmap flop $members {list [lindex [center $flop] 0] $flop}]]
  set count [llength $indexes]
  for {set c 0} {$c < $count} {incr c} {
    set stripe [lrange $by_x [expr {$c * [llength $by_x] / $count}] [expr {($c + 1) * [llength $by_x] / $count - 1}]]
    set groups {}
    foreach entry $stripe {
      dict lappend groups [clock_gate_of [lindex $entry 1]] [lindex $entry 1]
    }
    set keyed {}
    dict for {gate group} $groups {
      set ys [lmap flop $group {lindex [center $flop] 1}]
      lappend keyed [list [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] $group]
    }
    set chain {}
    foreach entry [lsort -integer -decreasing -index 0 $keyed] {
      lappend chain {*}[serpentine [lindex $entry 1] south]
    }

    # a synchronizer stage that ended a chain would also drive a port: the last other flop moves to the end
    set tail [llength $chain]
    while {$tail > 0 && [dict exists $synchronizers [lindex $chain [expr {$tail - 1}]]]} {
      incr tail -1
    }
    if {$tail == 0} {
      error "chain [lindex $indexes $c] holds synchronizer stages only"
    }
    set chain [concat [lrange $chain 0 [expr {$tail - 2}]] [lrange $chain $tail end] [list [lindex $chain [expr {$tail - 1}]]]]
    dict set chains [lindex $indexes $c] $chain
  }
}

# stitch; SDFH has QN only, so each flop shifts in the complement of the one before it
set listing [open $::env(REPORTS_DIR)/scan_chains.txt w]
set links 0
foreach index [lsort -integer [dict keys $chains]] {
  set chain [dict get $chains $index]
  set previous [scan_source "scan_in\[$index\]" $index]
  foreach flop $chain {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block scan_link_[incr links]]
    }
    set previous [$output getNet]
    puts $listing "$index [$flop getName]"
  }
  [scan_sink "scan_out\[$index\]" $index] connect $previous
  utl::info FLW 102 "Scan chain $index: [llength $chain] flops on [lindex $chain_clocks $index]."
}
close $listing

# scan enable tree
# leaf buffers drive up to 48 scan enables each and branch buffers up to 12 leaves; each
# buffer sits at the centre of what it drives, found by halving the set across its longer side.
proc clusters {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $size] [clusters [lrange $sorted $half end] $size]
}

proc enable_buffer {master_name name inputs} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set net [odb::dbNet_create $block ${name}_out]
  [$buffer findITerm Y] connect $net
  set xs {}
  set ys {}
  foreach iterm $inputs {
    $iterm disconnect
    $iterm connect $net
    lassign [center [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $buffer setPlacementStatus PLACED
  return [$buffer findITerm A]
}

set enable_net [[$block findBTerm scan_en] getNet]
set readers [loads $enable_net]
if {[llength $readers] == 1 && [is_buffer [[lindex $readers 0] getInst]]} {
  set enable_net [[[[lindex $readers 0] getInst] findITerm Y] getNet]
}
set enables [lmap flop $flops {concat [center $flop] [list [$flop findITerm SE]]}]
set leaves {}
foreach group [clusters $enables 48] {
  set input [enable_buffer BUFx4_ASAP7_75t_R scan_enable_leaf_[expr {[llength $leaves] + 1}] [lmap entry $group {lindex $entry 2}]]
  lappend leaves [concat [center [$input getInst]] [list $input]]
}
set branches 0
foreach group [clusters $leaves 12] {
  [enable_buffer BUFx12f_ASAP7_75t_R scan_enable_branch_[incr branches] [lmap entry $group {lindex $entry 2}]] connect $enable_net
}
global_connect
utl::info FLW 103 "Scan enable tree: [llength $leaves] leaf and $branches branch buffers for [llength $enables] flops."

# the constant output ports follow, now that the scan outputs have left their shared net
source [file join [file dirname [info script]] constant_ports.tcl]
