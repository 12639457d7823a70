# memory clock gates onto their pins and the late change's registers side by side, then spare
# cells, so that the spares find those places taken and stand beside the late change's
# registers; spare flops join the scan chains
source [file join [file dirname [info script]] memory_clock_gates_place.tcl]
source [file join [file dirname [info script]] shared_leaf_place.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
