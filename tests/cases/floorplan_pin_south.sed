# moves cap_in_data[5] from the west edge to the south edge
/^ *- cap_in_data\[5\] + NET/,/;/s/+ \(FIXED\|PLACED\) ( [0-9-]* [0-9-]* ) [A-Z]* ;/+ FIXED ( 93000 42 ) N ;/
