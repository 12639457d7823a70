# cuts the core clock's period from 1000 ps to 500 ps, which no memory clock gate's enable meets
s/^create_clock -name clk -period 1000 /create_clock -name clk -period 500 /
