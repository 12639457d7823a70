# ties the scan input of one flop to scan_en, which cuts the chain that holds it
/^ SDF[A-Za-z0-9_]* \\u_cap_parser\.beat_count_q\[1\]\$[^ ]* /,/;/s/\.SI([^)]*)/.SI(scan_en)/
