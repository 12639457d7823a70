# arguments: top, sdc, netlist, report folder, stages folder, sources
lassign $argv top sdc netlist reports stages
set sources [lrange $argv 5 end]
set platform $::env(PLATFORM_DIR)
set nldm $platform/lib/NLDM

# slow corner, three threshold flavours, memories last
set flavours {R L SL}
foreach flavour $flavours {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $nldm/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_*.lib.gz] 0]
  }
  read_liberty $nldm/asap7sc7p5t_SEQ_${flavour}VT_SS_nldm_220123.lib
}
foreach memory {fakeram_256x64 fakeram_256x128 fakeregfile_128x64 fakeram7_64x256} {
  read_liberty $nldm/$memory.lib
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
source $platform/setRC.tcl
set_thread_count 8

# cells
# flops without a scan twin stay out, so that every flop can be swapped for a scan flop; so
# does the full adder, whose sum output (up to 200 ps at the slow corner) left the capsule
# digest 69 ps short after placement, against 104 ps to spare without it
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* FAx1_* SDF* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHL* DLL*}

# leaky twins count as larger, so that SLVT stays for the late paths
set_layout_estimate -figures {leak_price 0.3}

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top $sources
read_sdc -read_dir /opt/signoff $sdc

# instantiated clock gates stay, also those held open
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

synthesize -stages $stages
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_checks -path_count 20 > $reports/synth_paths.txt
write_netlist $netlist
