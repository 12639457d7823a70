# every endpoint of a routed block below a stated slack, counted by class, for sta
# the environment names the netlist (ENDPOINT_NETLIST), its parasitics (ENDPOINT_SPEF), the
# functional constraints (ENDPOINT_SDC), the Liberty corner (ENDPOINT_CORNER, SS or FF), the check
# (ENDPOINT_DELAY: max for setup, min for hold) and the slack in ps below which an endpoint is
# listed (ENDPOINT_SLACK). Each endpoint gets one line, each class a count and its worst path.
# A missing input or a design without a timed path of the check fails; listed endpoints do not.
proc fail {message} {
  puts "ENDPOINTS FAIL: $message"
  exit 1
}

# the clock gates whose output drives a memory's clock pin
proc memory_gates {} {
  set gates {}
  set memories [get_cells -filter "ref_name =~ fake*" *]
  foreach pin [get_pins -of_objects $memories -filter "is_clock == 1"] {
    set drivers [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    foreach gate [get_cells -of_objects $drivers] {
      if {[string match ICG* [get_property $gate ref_name]]} {
        lappend gates [get_full_name $gate]
      }
    }
  }
  return $gates
}

# whether a path's start or end pin is one of the block's ports
proc is_port {pin} {
  return [expr {[llength [get_ports -quiet [get_full_name $pin]]] == 1}]
}

# the instance that owns a pin, or "" for a port
proc pin_instance {pin} {
  if {[is_port $pin]} {
    return ""
  }
  return [get_full_name [get_cells -of_objects $pin]]
}

# the class of one path, from its start, its end and the cells that it passes
proc path_class {path_end memory_gate_set} {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set start_clock [get_property $path_end startpoint_clock]
  set end_clock [get_property $path_end endpoint_clock]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set start_is_port [is_port $start]
  set end_is_port [is_port $end]
  set start_clock_name ""
  if {$start_clock ne ""} {
    set start_clock_name [get_full_name $start_clock]
  }
  set end_clock_name ""
  if {$end_clock ne ""} {
    set end_clock_name [get_full_name $end_clock]
  }
  if {$start_name in {rst_n reg_rst_n} || $start_clock_name ne $end_clock_name} {
    return crossing_reset
  }
  set end_instance [pin_instance $end]
  set end_ref ""
  if {$end_instance ne ""} {
    set end_ref [get_property [get_cells $end_instance] ref_name]
  }
  set end_is_gate [expr {[string match ICG* $end_ref] && [get_property $end lib_pin_name] eq "ENA"}]
  if {$start_is_port} {
    if {$end_is_gate} {
      return port_to_gate_enable
    }
    if {$end_is_port} {
      return port_to_port
    }
    return port_to_register
  }
  if {$end_is_port} {
    return output_port
  }
  if {$end_is_gate && [dict exists $memory_gate_set $end_instance]} {
    return memory_gate_enable
  }
  set start_instance [pin_instance $start]
  if {$start_instance ne "" && [string match fake* [get_property [get_cells $start_instance] ref_name]]} {
    return memory_output
  }
  foreach point [get_property $path_end points] {
    set instance [pin_instance [get_property $point pin]]
    if {[string match spare_* $instance]} {
      return late_change_spares
    }
  }
  if {[string match u_lookup.* $end_instance]} {
    return lookup_decision
  }
  # the posting unit's context loop: its registers, and the context macros' inputs that it drives
  if {[string match u_post.* $end_instance]
      || ([string match u_ctx_store.* $end_instance] && [string match u_post.* $start_instance])} {
    return posting_context
  }
  if {[string match u_regs.* $end_instance]} {
    return register_counters
  }
  return other
}

if {[catch {
  source [file join [file dirname [info script]] read_routed.tcl]
  set corner $::env(ENDPOINT_CORNER)
  set delay $::env(ENDPOINT_DELAY)
  set threshold $::env(ENDPOINT_SLACK)
  if {$delay ni {max min}} {
    fail "ENDPOINT_DELAY is $delay, not max or min"
  }
  read_routed_design $corner $::env(ENDPOINT_NETLIST) $::env(ENDPOINT_SDC) $::env(ENDPOINT_SPEF)
  set check [expr {$delay eq "max" ? "setup" : "hold"}]

  set memory_gate_set [dict create]
  foreach gate [memory_gates] {
    dict set memory_gate_set $gate 1
  }
  if {[dict size $memory_gate_set] == 0} {
    fail "no memory clock gate found"
  }

  # the worst path of each group, so that a design without timed paths fails
  set worst [find_timing_paths -path_delay $delay -group_path_count 1]
  if {[llength $worst] == 0} {
    fail "no timed $check path"
  }
  set worst_slack ""
  foreach path_end $worst {
    set slack [get_property $path_end slack]
    if {$worst_slack eq "" || $slack < $worst_slack} {
      set worst_slack $slack
    }
  }

  set paths [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -slack_max [expr {$threshold * 1.0}]]
  set counts [dict create]
  foreach class {port_to_gate_enable port_to_register port_to_port output_port memory_gate_enable \
      memory_output lookup_decision posting_context register_counters crossing_reset \
      late_change_spares other} {
    dict set counts $class 0
  }
  # a later search frees the path ends, so each class keeps its worst endpoint pin and slack
  set worst_pin [dict create]
  set worst_slack_of [dict create]
  foreach path_end $paths {
    set class [path_class $path_end $memory_gate_set]
    set slack [get_property $path_end slack]
    set end [get_property $path_end endpoint]
    dict incr counts $class
    if {![dict exists $worst_slack_of $class] || $slack < [dict get $worst_slack_of $class]} {
      dict set worst_slack_of $class $slack
      dict set worst_pin $class $end
    }
    puts [format "ENDPOINT %s %s %-20s %8.1f ps %s <- %s" $corner $check $class $slack \
      [get_full_name $end] [get_full_name [get_property $path_end startpoint]]]
  }
  puts [format "ENDPOINTS %s %s: %d endpoints below %.1f ps, worst %.1f ps" $corner $check [llength $paths] \
    $threshold $worst_slack]
  dict for {class count} $counts {
    if {$count == 0} {
      puts [format "CLASS %s %s %-20s %5d" $corner $check $class 0]
      continue
    }
    puts [format "CLASS %s %s %-20s %5d worst %8.1f ps at %s" $corner $check $class $count \
      [dict get $worst_slack_of $class] [get_full_name [dict get $worst_pin $class]]]
  }
  # the worst path into each class's worst endpoint, which is the listed one
  dict for {class pin} $worst_pin {
    puts "WORST PATH $class"
    report_checks -path_delay $delay -to $pin -fields {slew cap fanout} -digits 1
  }
  puts "ENDPOINTS DONE"
} message]} {
  fail $message
}
