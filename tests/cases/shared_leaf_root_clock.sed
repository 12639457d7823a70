# clocks the late change's decision_send register from the clock port, off the shared leaf
/\\u_lookup\.decision_send\$[A-Z_]*  *(\.CLK(/s/\.CLK([^)]*)/.CLK(clk)/
