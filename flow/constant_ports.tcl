# a tie cell of its own for each constant output port
# The netlist ties each constant output through a buffer of its own, but the placer's buffer
# removal joins them, so that every port of one constant shares the net of a single tie cell.
# An output port must have a driver of its own: each port on a tie cell's net after the first
# gets a net and a tie cell of the same kind, placed at its pin, and detailed placement then
# legalizes them. This runs after scan stitching, which takes the scan outputs off that net.
# A net that keeps the name of a port that it no longer carries is renamed, since a netlist
# reader takes a net named after a port for that port's net.

proc constant_tie {net} {
  # the tie cell that drives the net, or nothing
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return $iterm
    }
  }
  return ""
}

proc separate_constant_ports {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set ties 0
  set ports 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
      continue
    }
    set tie [constant_tie $net]
    if {$tie eq ""} {
      continue
    }
    incr ports
    # the first port keeps the net while the tie drives nothing else
    if {[llength [$net getBTerms]] == 1 && [llength [$net getITerms]] == 1} {
      continue
    }
    set master [[$tie getInst] getMaster]
    set name [regsub -all {[][]} [$bterm getName] _]
    set own [odb::dbNet_create $block constant_$name]
    set cell [odb::dbInst_create $block $master constant_tie_$name]
    $bterm disconnect
    $bterm connect $own
    [$cell findITerm [[$tie getMTerm] getName]] connect $own
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    incr ties
  }
  # a net keeps its first name, so one left behind by its port would read as that port's net
  set renamed 0
  foreach net [$block getNets] {
    set port [$block findBTerm [$net getName]]
    if {$port eq "NULL" || [$port getNet] eq $net} {
      continue
    }
    set name "[regsub -all {[][]} [$net getName] _]inside"
    if {[$block findNet $name] ne "NULL"} {
      utl::error FLW 141 "Net [$net getName] keeps the name of a port that it does not carry, and $name is taken."
    }
    $net rename $name
    incr renamed
  }
  global_connect
  utl::info FLW 142 "Renamed $renamed nets that carried the names of other ports."
  utl::info FLW 140 "Constant output ports: $ports, given $ties tie cells of their own."
}

separate_constant_ports
