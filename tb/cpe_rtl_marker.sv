module cpe_rtl_marker;

  initial
    cpe_ref_pkg::rtl_wrappers++;

endmodule

// a netlist has no memory wrappers, the RTL has them and the lookup with them
bind cpe_sram_256x64 cpe_rtl_marker u_rtl_marker ();
