# skew and insertion delay of the clock at the port registers, for sta
# The environment names the routed netlist (SKEW_NETLIST), its parasitics (SKEW_SPEF) and the
# functional constraints (SKEW_SDC); the cells' slow-corner Liberty comes from the flow's
# platform. A port register is one whose data input is timed from a data input port, or
# whose output is timed to an output port. For each clock the script prints the mean late
# arrival of the active edge at its port registers (the insertion delay) and the largest
# distance of one register from that mean, which the specification bounds at 5% of the
# period. It fails on a clock over that bound, on a clock without port registers and on any
# error.
proc fail {message} {
  puts "PORT SKEW FAIL: $message"
  exit 1
}

if {[catch {
  source [file join [file dirname [info script]] read_routed.tcl]
  read_routed_design SS $::env(SKEW_NETLIST) $::env(SKEW_SDC) $::env(SKEW_SPEF)
  report_tns

  # data inputs: not the clocks, the scan enable or the asynchronous resets (scan inputs are
  # untimed in this mode)
  set inputs {}
  foreach port [all_inputs] {
    if {[get_name $port] ni {clk reg_clk scan_en rst_n reg_rst_n}} {
      lappend inputs $port
    }
  }
  set clock_pins {}
  foreach path [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1 -path_delay max] {
    set pin [get_property [lindex [get_property $path points] end] pin]
    foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock"] {
      dict set clock_pins [get_full_name $clock_pin] $clock_pin
    }
  }
  # data outputs: not the scan outputs, which serve the shift mode
  set outputs {}
  foreach port [all_outputs] {
    if {![string match scan_out* [get_name $port]]} {
      lappend outputs $port
    }
  }
  foreach path [find_timing_paths -to $outputs -group_path_count 100000 -endpoint_path_count 100000 -path_delay max] {
    set pin [get_property $path startpoint]
    foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock"] {
      dict set clock_pins [get_full_name $clock_pin] $clock_pin
    }
  }

  # late arrival of the rising edge at each port register, by clock
  set arrivals {}
  dict for {name pin} $clock_pins {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      fail "$name is reached by [llength $clocks] clocks"
    }
    dict lappend arrivals [get_name [lindex $clocks 0]] [list [get_property $pin arrival_max_rise] $name]
  }
} message]} {
  fail $message
}

set failed 0
foreach clock [lsort [lmap clock_object [all_clocks] {get_name $clock_object}]] {
  if {![dict exists $arrivals $clock]} {
    puts "FAIL $clock: no port registers"
    set failed 1
    continue
  }
  set list [dict get $arrivals $clock]
  set sum 0.0
  foreach entry $list {
    set sum [expr {$sum + [lindex $entry 0]}]
  }
  set mean [expr {$sum / [llength $list]}]
  set worst {0.0 ""}
  foreach entry $list {
    set distance [expr {abs([lindex $entry 0] - $mean)}]
    if {$distance > [lindex $worst 0]} {
      set worst [list $distance [lindex $entry 1]]
    }
  }
  set limit [expr {0.05 * [get_property [lindex [get_clocks $clock] 0] period]}]
  puts [format "FIGURE port_registers_%s %d" $clock [llength $list]]
  puts [format "FIGURE insertion_delay_%s_ps %.1f" $clock $mean]
  puts [format "FIGURE port_skew_%s_ps %.1f" $clock [lindex $worst 0]]
  if {[lindex $worst 0] > $limit} {
    puts [format "FAIL %s: %s is %.1f ps from the mean, over %.1f ps" $clock [lindex $worst 1] [lindex $worst 0] $limit]
    set failed 1
  } else {
    puts [format "PASS %s: within %.1f ps of the mean at %d port registers (limit %.1f), farthest %s" $clock \
      [lindex $worst 0] [llength $list] $limit [lindex $worst 1]]
  }
}
if {$failed} {
  puts "PORT SKEW FAIL"
  exit 1
}
puts "PORT SKEW PASS"
exit 0
