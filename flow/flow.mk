FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)
FLOW_CONFIG = $(FLOW_DIR)/config.mk
TOP = fatsia_cpe
DESIGN_JSON = $(PROJECT_ROOT)/designs/$(TOP).json
BUILD_DIR = $(PROJECT_ROOT)/build/$(TOP)
SYNTH_DIR = $(BUILD_DIR)/synth
PNR_DIR = $(BUILD_DIR)/flow
PNR_RESULTS = $(PNR_DIR)/results/asap7/$(TOP)/base
PNR_THREADS ?= 8

RTL_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))
NETLIST = $(SYNTH_DIR)/$(TOP).v
PLACED_DEF = $(PNR_RESULTS)/3_place.def
FLOW_SCRIPTS = $(FLOW_CONFIG) $(wildcard $(FLOW_DIR)/*.tcl) $(PROJECT_ROOT)/constraints/func.sdc

# the platform's list of cells to leave out, less the scan flops, which repair may then size, and
# plus the flops without a scan twin; the platform overwrites a design's own list, so it goes on
# the command line
PNR_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHL* DLL*

PNR_MAKE = $(MAKE) -C $(PNR_DIR) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(PNR_DIR) \
	OPENROAD_EXE=$(PNR_EXE) SYNTH_NETLIST_FILES=$(NETLIST) NUM_CORES=$(PNR_THREADS) DONT_USE_CELLS="$(PNR_DONT_USE)"

.PHONY: synth floorplan place check-floorplan check-floorplan-bad

synth: $(NETLIST)

$(NETLIST): $(RTL_FILES) $(PROJECT_ROOT)/constraints/func.sdc $(TOOLS_DIR)/synth.tcl
	mkdir -p $(SYNTH_DIR)/reports $(SYNTH_DIR)/stages
	cd $(PROJECT_ROOT) && $(SYNTHESIZE) $(TOP) constraints/func.sdc $@ $(SYNTH_DIR)/reports $(SYNTH_DIR)/stages \
		$(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)

# the flow does not follow its hooks and constraints, so a change to them starts it afresh
floorplan: $(NETLIST) $(FLOW_SCRIPTS)
	rm -rf $(PNR_DIR)
	mkdir -p $(PNR_DIR)
	$(PNR_MAKE) floorplan

place: $(PLACED_DEF)

$(PLACED_DEF): $(NETLIST) $(FLOW_SCRIPTS)
	rm -rf $(PNR_DIR)
	mkdir -p $(PNR_DIR)
	$(PNR_MAKE) place

check-floorplan: $(PLACED_DEF)
	python3 $(PROJECT_ROOT)/scripts/check_floorplan.py --def $(PLACED_DEF) --config $(FLOW_CONFIG)

# the check must refuse a pin moved to the south edge
check-floorplan-bad: $(PLACED_DEF)
	sed -f $(PROJECT_ROOT)/tests/cases/floorplan_pin_south.sed $(PLACED_DEF) > $(BUILD_DIR)/floorplan_pin_south.def
	! python3 $(PROJECT_ROOT)/scripts/check_floorplan.py --def $(BUILD_DIR)/floorplan_pin_south.def --config $(FLOW_CONFIG) \
		> $(BUILD_DIR)/floorplan_pin_south.log
	grep '^FAIL pin_edges: .*cap_in_data\[5\] on the south edge' $(BUILD_DIR)/floorplan_pin_south.log
