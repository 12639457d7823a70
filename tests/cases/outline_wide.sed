# makes the die 400 um wide and each row twice as wide, at a step of two sites
s/^DIEAREA ( 0 0 ) ( [0-9]* \([0-9]*\) ) ;/DIEAREA ( 0 0 ) ( 400000 \1 ) ;/
s/^\(ROW .* STEP \)54 0 ;/\1108 0 ;/
