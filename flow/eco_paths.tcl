# slack through the spare gates that the change uses, for sta
# the environment names the netlist (ECO_NETLIST), its parasitics (ECO_SPEF), the functional
# constraints (ECO_SDC) and the Liberty corner (ECO_CORNER, SS or FF)
proc fail {message} {
  puts "ECO PATHS FAIL: $message"
  exit 1
}

if {[catch {
  set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set corner $::env(ECO_CORNER)
  foreach flavour {R L SL} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty [lindex [glob $nldm/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_*.lib*] 0]
    }
  }
  foreach memory {fakeram_256x64 fakeram_256x128 fakeregfile_128x64 fakeram7_64x256} {
    read_liberty $nldm/$memory.lib
  }
  read_verilog $::env(ECO_NETLIST)
  link_design fatsia_cpe
  set ::clock_tree_built 1
  read_sdc $::env(ECO_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(ECO_SPEF)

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
