# cuts the core clock's period from 1176 ps to 500 ps, which no memory clock gate's enable meets
s/^create_clock -name clk -period 1176 /create_clock -name clk -period 500 /
