# the routed block in sta, at one corner, with propagated clocks
# read_routed_design reads the kit's Liberty of the three threshold flavours at the corner
# (SS, TT or FF) and the memories' typical Liberty, then the netlist, the constraints against
# the built tree and the parasitics.
proc read_routed_design {corner netlist sdc spef} {
  set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach flavour {R L SL} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty [lindex [glob $nldm/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_*.lib*] 0]
    }
  }
  foreach memory {fakeram_256x64 fakeram_256x128 fakeregfile_128x64 fakeram7_64x256} {
    read_liberty $nldm/$memory.lib
  }
  read_verilog $netlist
  link_design fatsia_cpe
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  read_spef $spef
}
