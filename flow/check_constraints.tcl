# every object and pattern that the constraints name must exist
set ::unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename $query matched_$query
  proc $query {args} [string map [list QUERY $query] {
    set options {}
    set patterns {}
    for {set i 0} {$i < [llength $args]} {incr i} {
      set word [lindex $args $i]
      if {$word in {-filter -of_objects}} {
        lappend options $word [lindex $args [incr i]]
      } elseif {[string match -* $word]} {
        lappend options $word
      } else {
        lappend patterns {*}$word
      }
    }
    if {"-quiet" ni $options} {
      foreach pattern $patterns {
        if {[matched_QUERY {*}$options -quiet $pattern] eq ""} {
          lappend ::unmatched "QUERY $pattern"
        }
      }
    }
    return [matched_QUERY {*}$args]
  }]
}
source $::env(SDC_FILE)
foreach query $queries {
  rename $query {}
  rename matched_$query $query
}
if {$::unmatched ne ""} {
  error "constraints match nothing: [join $::unmatched {; }]"
}

# scan enable free for repair
source [file join [file dirname [info script]] scan_enable_free.tcl]
