# test input of scripts/port_skew.tcl: one completion input register clocked straight from the
# clock port, ahead of its tree
/\\u_cpl_rx\.g_queue\[7\]\.cqe\[122\]\$_DFF_P_ /s/\.CLK([^)]*)/.CLK(clk)/
