# the flow times the scan data paths too, so that the chains get hold repair
# the scan enable is static in each mode, where sign-off holds it by case analysis; here it
# gets the shift period less the shift port budget, 6 ns, to every scan flop.
unset_case_analysis [get_ports scan_en]
set_max_delay 6000 -ignore_clock_latency -from [get_ports scan_en]
