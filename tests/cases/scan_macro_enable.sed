# enables one tag macro from scan_en, which the wrapper must never do: its chip enable, and the
# enable of the clock gate in front of its clock pin, so that it takes a clock edge in shift
/^ fakeram_256x64 \\u_tag_table\.g_macro\[0\]\.u_sram\.u_macro /,/;/s/\.ce_in([^)]*)/.ce_in(scan_en)/
/^ ICGx[0-9]*_ASAP7_75t_[A-Z]* \\u_tag_table\.g_macro\[0\]\.u_sram\.u_clk_gate\.u_icg /,/;/s/\.ENA([^)]*)/.ENA(scan_en)/
