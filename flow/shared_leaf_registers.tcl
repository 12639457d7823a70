# the registers of SHARED_LEAF_REGISTERS by their RTL names, which synthesis extends with the
# kind of flop; each name must match one flop
proc shared_leaf_members {} {
  set members {}
  foreach name $::env(SHARED_LEAF_REGISTERS) {
    set pattern "^[string map {. \\. \[ \\\[ \] \\\]} $name](\\$.*)?\$"
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isSequential] && [regexp $pattern [$inst getName]]} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      error "shared leaf: register $name matches [llength $found] flops"
    }
    lappend members [lindex $found 0]
  }
  return $members
}
