# memory clock gates onto their pins, then spare cells, so that the spares find the gates'
# places taken; spare flops join the scan chains
source [file join [file dirname [info script]] memory_clock_gates_place.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
