# slack through the spare gates that the change uses, for sta
# the environment names the netlist (ECO_NETLIST), its parasitics (ECO_SPEF), the functional
# constraints (ECO_SDC) and the Liberty corner (ECO_CORNER, SS or FF)
proc fail {message} {
  puts "ECO PATHS FAIL: $message"
  exit 1
}

if {[catch {
  source [file join [file dirname [info script]] .. scripts read_routed.tcl]
  set corner $::env(ECO_CORNER)
  read_routed_design $corner $::env(ECO_NETLIST) $::env(ECO_SDC) $::env(ECO_SPEF)

  # the spares that drive the change's nets
  set gates [get_cells -of_objects [get_pins -of_objects [get_nets eco_*] -filter "direction == output"]]
  if {[llength $gates] == 0} {
    fail "no gate of the change in $::env(ECO_NETLIST)"
  }
  set outputs [get_pins -of_objects $gates -filter "direction == output"]
  set event_register [get_cells u_lookup.cnt_retry_hit*]
  if {[llength $event_register] != 1} {
    fail "[llength $event_register] registers match u_lookup.cnt_retry_hit"
  }
  set event_net [get_nets -of_objects [get_pins -of_objects $event_register -filter "name == D"]]
  set event [get_pins -of_objects $event_net -filter "direction == output"]
  foreach pin [concat $outputs $event] {
    puts [format "ECO PATH %s %s %s: setup %.1f ps, hold %.1f ps" $corner [get_full_name $pin] \
      [get_property [get_cells -of_objects $pin] ref_name] [get_property $pin slack_max] [get_property $pin slack_min]]
  }
  report_checks -through $outputs -path_delay max -group_path_count 10 -fields {slew cap fanout}
  report_checks -through $outputs -path_delay min -group_path_count 10 -fields {slew cap fanout}
} message]} {
  fail $message
}
