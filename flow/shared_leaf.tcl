# the late change's registers on one clock leaf
# A metal-only change joins the event register to the four decision registers through a spare
# gate (the plan's section on the late change). With them all on one leaf buffer, that short
# path sees no clock skew between its ends, so its hold at the fast corner rests on clock to
# output and the gate alone, and its setup keeps the whole cycle. After the tree, each register
# of SHARED_LEAF_REGISTERS found on another leaf is moved to the leaf that drives most of them
# (the first register's on a tie); the registers stand within a few microns of each other, so
# the leaf's load grows by a few pins only.
set block [ord::get_db_block]

source [file join [file dirname [info script]] shared_leaf_registers.tcl]

set leaf_registers [shared_leaf_members]
set leaf_count [dict create]
foreach inst $leaf_registers {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "shared leaf: [$inst getName] has no clock net"
  }
  dict incr leaf_count [$net getName]
}
set leaf_net_name [[[lindex $leaf_registers 0] findITerm CLK] getNet]
set leaf_net_name [$leaf_net_name getName]
dict for {name count} $leaf_count {
  if {$count > [dict get $leaf_count $leaf_net_name]} {
    set leaf_net_name $name
  }
}
set leaf_net [$block findNet $leaf_net_name]
foreach inst $leaf_registers {
  set clock_pin [$inst findITerm CLK]
  if {[[$clock_pin getNet] getName] ne $leaf_net_name} {
    utl::info FLW 150 "Shared leaf: [$inst getName] moved from [[$clock_pin getNet] getName] to $leaf_net_name."
    $clock_pin disconnect
    $clock_pin connect $leaf_net
  }
}
utl::info FLW 151 "Shared leaf: [llength $leaf_registers] registers on $leaf_net_name."
