# enables one tag macro from scan_en, which the wrapper must never do
/^ fakeram_256x64 \\u_tag_table\.g_macro\[0\]\.u_sram\.u_macro /,/;/s/\.ce_in([^)]*)/.ce_in(scan_en)/
