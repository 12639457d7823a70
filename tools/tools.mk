TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# synthesis: top, constraints, netlist, report folder, stages folder, sources
SYNTHESIZE = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(GATESYN) $(TOOLS_DIR)/synth.tcl

# place and route: the stock flow, with the router's own program in place of OpenROAD
PNR_EXE = $(LAYPNR)

SIMULATE = $(POPPY) sim
PROVE = $(EQCHECK)
