TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# synthesis: top, constraints, netlist, report folder, stages folder, sources
SYNTHESIZE = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(GATESYN) $(TOOLS_DIR)/synth.tcl

# place and route: the stock flow, with the router's own program in place of OpenROAD
PNR_EXE = $(LAYPNR)

# the router's tree builder trades skew for slack unless -max_skew bounds it (ps, tree and
# routing reserve); these arguments replace the flow's own, and the buffer list and clusters
# come from set_cts_config in the clock tree hook
PNR_OPTIONS = CTS_ARGS="-max_skew 25"

SIMULATE = $(POPPY) sim

# one bench run in four states: file list, top, plusargs
SIMULATE_BENCH = $(SIMULATE) --seed 1 --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -f $(1) --top $(2) $(3)

PROVE = $(EQCHECK)

# equivalence of a netlist and the sources
# the checker refuses paths through a link and inputs in its own folder, so it runs in the
# real folder with its inputs in in/; the reference leaves out the scan outputs, which the
# netlist copy lacks too, and the scan enable is held low
EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS = $(foreach flavour,R L SL,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
	$(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(flavour)VT_SS_nldm_*.lib*))) \
	$(foreach memory,fakeram_256x64 fakeram_256x128 fakeregfile_128x64 fakeram7_64x256,$(EQUIV_LIB_DIR)/$(memory).lib)
EQUIV_REFERENCE = $(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	--findings in/findings.txt -o in/ref.v

EQUIV_THREADS ?= 8

# the reference has x from out-of-range reads, so an x there may take any value
define EQUIV_JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$(TOP)'
verilog_design2_top: '$(TOP)'
liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(EQUIV_LIBS),'$(lib)')))]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk', 'reg_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
budget_wall_s: 1800
threads: $(EQUIV_THREADS)
report_json: 'report.json'
endef
export EQUIV_JOB
comma := ,
space := $(subst x, ,x)

# passes on exit 0 alone; 1 is a difference, 2 no answer, 3 to 5 a refused input or setup
EQUIV_RUN = $(PROVE) --config job.yaml
