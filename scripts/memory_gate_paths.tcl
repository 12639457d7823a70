# memory clock gates of a routed block, for sta: the setup slack at each gate's enable and the
# hold slack at the memories' inputs
# the environment names the netlist (GATE_NETLIST), its parasitics (GATE_SPEF), the functional
# constraints (GATE_SDC) and the Liberty corner (GATE_CORNER, SS or FF). A negative slack, or a
# memory clock pin that no gate drives, fails.
proc fail {message} {
  puts "MEMORY GATES FAIL: $message"
  exit 1
}

if {[catch {
  source [file join [file dirname [info script]] read_routed.tcl]
  set corner $::env(GATE_CORNER)
  read_routed_design $corner $::env(GATE_NETLIST) $::env(GATE_SDC) $::env(GATE_SPEF)

  # the memories and their clock pins, and the gate on each
  set memories [get_cells -filter "ref_name =~ fake*" *]
  set clock_pins [get_pins -of_objects $memories -filter "is_clock == 1"]
  if {[llength $clock_pins] == 0} {
    fail "no memory clock pin"
  }
  set worst_enable ""
  foreach pin $clock_pins {
    set drivers [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set gate [get_cells -of_objects $drivers]
    if {[llength $gate] != 1 || ![string match ICG* [get_property $gate ref_name]]} {
      fail "[get_full_name $pin] is not driven by a clock gate"
    }
    set enable [get_pins -of_objects $gate -filter "name == ENA"]
    set slack [get_property $enable slack_max]
    puts [format "MEMORY GATE %s %s %s: enable setup %.1f ps" $corner [get_full_name $gate] [get_property $gate ref_name] $slack]
    if {$worst_enable eq "" || $slack < [get_property $worst_enable slack_max]} {
      set worst_enable $enable
    }
  }
  set inputs [get_pins -of_objects $memories -filter "direction == input && is_clock == 0"]
  set worst_input ""
  foreach pin $inputs {
    set slack [get_property $pin slack_min]
    if {$slack eq "INF" || $slack eq ""} {
      continue
    }
    if {$worst_input eq "" || $slack < [get_property $worst_input slack_min]} {
      set worst_input $pin
    }
  }
  set enable_slack [get_property $worst_enable slack_max]
  set input_slack [get_property $worst_input slack_min]
  puts [format "MEMORY GATES %s: %d gates, worst enable setup %.1f ps at %s, worst memory input hold %.1f ps at %s" \
    $corner [llength $clock_pins] $enable_slack [get_full_name $worst_enable] $input_slack [get_full_name $worst_input]]
  report_checks -to $worst_enable -path_delay max -fields {slew cap fanout}
  report_checks -to $worst_input -path_delay min -fields {slew cap fanout}
  if {$enable_slack < 0 || $input_slack < 0} {
    fail "negative slack at $corner"
  }
} message]} {
  fail $message
}
