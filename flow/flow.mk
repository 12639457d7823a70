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
PLACED_NETLIST = $(PNR_RESULTS)/3_place.v
# the hand-off and ECO scripts run on the routed database and leave the flow as it is
FLOW_SCRIPTS = $(FLOW_CONFIG) $(filter-out $(FLOW_DIR)/handoff_%.tcl $(FLOW_DIR)/eco_%.tcl,$(wildcard $(FLOW_DIR)/*.tcl)) \
	$(PROJECT_ROOT)/constraints/func.sdc

# the platform's list of cells to leave out, less the scan flops, which repair may then size, and
# plus the flops without a scan twin; the platform overwrites a design's own list, so it goes on
# the command line
PNR_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHL* DLL*

# fill after routing is filler alone, of each flavour for its implant, as decap cells placed
# then can break spacing to the wires; the platform adds its decap cells of the other
# flavours to a design's list
PNR_FILL_CELLS = $(foreach flavour,R L SL,FILLERxp5_ASAP7_75t_$(flavour) FILLER_ASAP7_75t_$(flavour))

PNR_MAKE = $(MAKE) -C $(PNR_DIR) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(PNR_DIR) \
	OPENROAD_EXE=$(PNR_EXE) SYNTH_NETLIST_FILES=$(NETLIST) NUM_CORES=$(PNR_THREADS) DONT_USE_CELLS="$(PNR_DONT_USE)" \
	FILL_CELLS="$(PNR_FILL_CELLS)" $(PNR_OPTIONS)

# later stages go on from the saved databases; the flow would otherwise take the copied
# netlist for new and start again from synthesis
PNR_RESUME = -o $(PNR_RESULTS)/1_2_yosys.v -o $(PNR_RESULTS)/1_2_yosys.sdc
ROUTED_ODB = $(PNR_RESULTS)/5_route.odb
FINAL_DIR = $(BUILD_DIR)/final
FINAL_DEF = $(FINAL_DIR)/$(TOP).def
FINAL_GDS = $(FINAL_DIR)/$(TOP).gds
FINAL_NETLIST = $(FINAL_DIR)/$(TOP).v

.PHONY: synth floorplan place route gds bumps image equiv equiv-bad check-floorplan check-floorplan-bad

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

$(PLACED_NETLIST): $(PLACED_DEF)

# equivalence of the placed netlist, scan chains stitched, and the sources
# arguments: the check's folder and a sed script that edits the netlist copy
define equiv_prepare
	rm -rf $(1)
	mkdir -p $(1)/in
	cp -r $(SYNTH_DIR)/stages $(1)/in/stages
	python3 $(PROJECT_ROOT)/scripts/remove_ports.py $(PLACED_NETLIST) $(1)/in/placed.v scan_out
	sed -f $(2) $(1)/in/placed.v > $(1)/in/net.v
	cd $$(realpath $(1)) && $(EQUIV_REFERENCE) $(RTL_FILES) > reference.log 2>&1 || (tail -20 reference.log; exit 1)
	cd $$(realpath $(1)) && echo "$$EQUIV_JOB" > job.yaml
endef

EQUIV_DIR = $(BUILD_DIR)/equiv
EQUIV_BAD_DIR = $(BUILD_DIR)/equiv_bad

equiv: $(PLACED_NETLIST)
	$(call equiv_prepare,$(EQUIV_DIR),/dev/null)
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_RUN) > equiv.log 2>&1 || (tail -5 equiv.log; exit 1)
	tail -1 $(EQUIV_DIR)/equiv.log

# the check must find one gate changed in a copy of the netlist: a difference, not a refusal
equiv-bad: $(PLACED_NETLIST)
	$(call equiv_prepare,$(EQUIV_BAD_DIR),$(PROJECT_ROOT)/tests/cases/equiv_gate_swap.sed)
	! cmp -s $(EQUIV_BAD_DIR)/in/placed.v $(EQUIV_BAD_DIR)/in/net.v
	cd $$(realpath $(EQUIV_BAD_DIR)) && $(EQUIV_RUN) > equiv.log 2>&1; test $$? -eq 1 || (tail -5 equiv.log; exit 1)
	tail -1 $(EQUIV_BAD_DIR)/equiv.log

# clock tree, repair, global and detailed routing, fill
route: $(ROUTED_ODB)

$(ROUTED_ODB): $(PLACED_DEF)
	$(PNR_MAKE) $(PNR_RESUME) route

# final database, DEF and GDS, copied where sign-off reads them
gds: $(FINAL_GDS)

$(FINAL_GDS): $(ROUTED_ODB)
	$(PNR_MAKE) $(PNR_RESUME) finish
	mkdir -p $(FINAL_DIR)
	cp $(PNR_RESULTS)/6_final.def $(FINAL_DEF)
	cp $(PNR_RESULTS)/6_final.v $(FINAL_NETLIST)
	cp $(PNR_RESULTS)/6_final.gds $@

# sign-off's feed points: the chip's bumps over the final M9 straps
BUMP_SOURCES = $(PROJECT_ROOT)/signoff/$(TOP).bumps.toml

bumps: $(BUMP_SOURCES)

$(BUMP_SOURCES): $(FINAL_GDS) $(PROJECT_ROOT)/scripts/bump_sources.py
	cd $(PROJECT_ROOT) && python3 scripts/bump_sources.py $(patsubst $(PROJECT_ROOT)/%,%,$(FINAL_DEF)) $@

# picture of the routed block: memories, placement density by kind of cell, and pins
LAYOUT_IMAGE = $(PROJECT_ROOT)/doc/layout.png
LAYOUT_LEFS = $(foreach flavour,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(foreach memory,fakeram_256x64 fakeram_256x128 fakeregfile_128x64 fakeram7_64x256,$(FLOW_HOME)/platforms/asap7/lef/$(memory).lef)

image: $(LAYOUT_IMAGE)

$(LAYOUT_IMAGE): $(FINAL_GDS) $(PROJECT_ROOT)/scripts/layout_image.py
	python3 $(PROJECT_ROOT)/scripts/layout_image.py --def $(FINAL_DEF) $(addprefix --lef ,$(LAYOUT_LEFS)) --width 360 --out $@

check-floorplan: $(PLACED_DEF)
	python3 $(PROJECT_ROOT)/scripts/check_floorplan.py --def $(PLACED_DEF) --config $(FLOW_CONFIG)

# the check must refuse a pin moved to the south edge, and a memory clock gate too weak and
# another too far from its pin
check-floorplan-bad: $(PLACED_DEF)
	sed -f $(PROJECT_ROOT)/tests/cases/floorplan_pin_south.sed $(PLACED_DEF) > $(BUILD_DIR)/floorplan_pin_south.def
	! python3 $(PROJECT_ROOT)/scripts/check_floorplan.py --def $(BUILD_DIR)/floorplan_pin_south.def --config $(FLOW_CONFIG) \
		> $(BUILD_DIR)/floorplan_pin_south.log
	grep '^FAIL pin_edges: .*cap_in_data\[5\] on the south edge' $(BUILD_DIR)/floorplan_pin_south.log
	sed -f $(PROJECT_ROOT)/tests/cases/floorplan_memory_gate_weak.sed $(PLACED_DEF) > $(BUILD_DIR)/floorplan_memory_gate_weak.def
	! python3 $(PROJECT_ROOT)/scripts/check_floorplan.py --def $(BUILD_DIR)/floorplan_memory_gate_weak.def --config $(FLOW_CONFIG) \
		> $(BUILD_DIR)/floorplan_memory_gate_weak.log
	grep '^FAIL memory_clock_gates: .*weaker than ICGx4.*stands [0-9]*\.[0-9] um from' $(BUILD_DIR)/floorplan_memory_gate_weak.log
