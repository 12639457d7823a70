ECO_BUILD_DIR = $(PROJECT_ROOT)/build/$(TOP)_eco
ECO_PNR_DIR = $(ECO_BUILD_DIR)/flow
ECO_RESULTS = $(ECO_PNR_DIR)/results/asap7/$(TOP)/eco
ECO_REPORTS = $(ECO_PNR_DIR)/reports/asap7/$(TOP)/eco
ECO_LOGS = $(ECO_PNR_DIR)/logs/asap7/$(TOP)/eco
ECO_FILLED_ODB = $(ECO_RESULTS)/6_1_fill.odb
ECO_FINAL_DIR = $(ECO_BUILD_DIR)/final
ECO_FINAL_ODB = $(ECO_FINAL_DIR)/$(TOP).odb
ECO_FINAL_DEF = $(ECO_FINAL_DIR)/$(TOP).def
ECO_FINAL_GDS = $(ECO_FINAL_DIR)/$(TOP).gds
ECO_FINAL_NETLIST = $(ECO_FINAL_DIR)/$(TOP).v
ECO_SPEF = $(ECO_RESULTS)/6_final.spef

# the patched sources and their synthesis
ECO_DESIGN_JSON = $(PROJECT_ROOT)/designs/$(TOP)_eco.json
ECO_RTL_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN_JSON)))
ECO_SYNTH_DIR = $(ECO_BUILD_DIR)/synth

# the base's signed-off database, as the flow wrote it
BASE_FINAL_ODB = $(PNR_RESULTS)/6_final.odb
BASE_FINAL_SDC = $(PNR_RESULTS)/6_final.sdc

# the flow again, on a variant of its own in the revision's folder
ECO_PNR_MAKE = $(MAKE) -C $(ECO_PNR_DIR) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(ECO_PNR_DIR) \
	FLOW_VARIANT=eco OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_THREADS) DONT_USE_CELLS="$(PNR_DONT_USE)" \
	FILL_CELLS="$(PNR_FILL_CELLS)" $(PNR_OPTIONS)

.PHONY: eco eco-paths eco-cells eco-cells-bad eco-equiv eco-scan-shift

eco: $(ECO_FINAL_GDS)

# the gates of the change on the base database, placed, routed and filled
# the flow's run target pipes the router into tee, which hides its exit status, so the stage
# writes its database last, only once routing is clean, and make looks for that file
$(ECO_FILLED_ODB): $(FINAL_GDS) $(FLOW_DIR)/eco_change.tcl
	rm -rf $(ECO_PNR_DIR)
	mkdir -p $(ECO_PNR_DIR)
	ECO_BASE_ODB=$(BASE_FINAL_ODB) ECO_BASE_SDC=$(BASE_FINAL_SDC) \
		$(ECO_PNR_MAKE) run RUN_SCRIPT=$(FLOW_DIR)/eco_change.tcl RUN_LOG_NAME_STEM=6_0_eco > $(ECO_BUILD_DIR)/eco_change.log 2>&1
	test -f $@ || (grep -E '^\[(ERROR|WARNING)' $(ECO_LOGS)/6_0_eco.log | tail -20; exit 1)
	grep -E 'FLW-012[0-7]' $(ECO_LOGS)/6_0_eco.log

# the flow's final report, with extraction, and its GDS merge on the revision
$(ECO_FINAL_GDS): $(ECO_FILLED_ODB)
	$(ECO_PNR_MAKE) do-6_report do-gds > $(ECO_BUILD_DIR)/eco_finish.log 2>&1 || (tail -20 $(ECO_BUILD_DIR)/eco_finish.log; exit 1)
	mkdir -p $(ECO_FINAL_DIR)
	cp $(ECO_RESULTS)/6_final.odb $(ECO_FINAL_ODB)
	cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL_DEF)
	cp $(ECO_RESULTS)/6_final.v $(ECO_FINAL_NETLIST)
	cp $(ECO_RESULTS)/6_final.gds $@

$(ECO_FINAL_DEF) $(ECO_FINAL_NETLIST) $(ECO_FINAL_ODB): $(ECO_FINAL_GDS)

# setup at the slow corner and hold at the fast one, through the new gates, on the extracted wires
ECO_PATHS_LOG = $(ECO_BUILD_DIR)/eco_paths

eco-paths: $(ECO_FINAL_GDS)
	@status=0; for corner in SS FF; do \
		ECO_NETLIST=$(ECO_FINAL_NETLIST) ECO_SPEF=$(ECO_SPEF) ECO_SDC=$(PROJECT_ROOT)/constraints/func.sdc ECO_CORNER=$$corner \
			sta -no_init -exit $(FLOW_DIR)/eco_paths.tcl > $(ECO_PATHS_LOG)_$$corner.log 2>&1 || status=1; \
		grep -E '^ECO PATH' $(ECO_PATHS_LOG)_$$corner.log; \
	done; exit $$status

# equivalence of the revision's routed netlist, scan outputs removed, and the patched sources,
# guided by the stages of their synthesis
ECO_SYNTH_NETLIST = $(ECO_SYNTH_DIR)/$(TOP).v
ECO_EQUIV_DIR = $(ECO_BUILD_DIR)/equiv

eco-equiv: $(ECO_FINAL_NETLIST) $(ECO_SYNTH_NETLIST)
	rm -rf $(ECO_EQUIV_DIR)
	mkdir -p $(ECO_EQUIV_DIR)/in
	cp -r $(ECO_SYNTH_DIR)/stages $(ECO_EQUIV_DIR)/in/stages
	python3 $(PROJECT_ROOT)/scripts/remove_ports.py $(ECO_FINAL_NETLIST) $(ECO_EQUIV_DIR)/in/net.v scan_out
	cd $$(realpath $(ECO_EQUIV_DIR)) && $(EQUIV_REFERENCE) $(ECO_RTL_FILES) > reference.log 2>&1 || (tail -20 reference.log; exit 1)
	cd $$(realpath $(ECO_EQUIV_DIR)) && echo "$$EQUIV_JOB" > job.yaml
	cd $$(realpath $(ECO_EQUIV_DIR)) && $(EQUIV_RUN) > equiv.log 2>&1 || (tail -5 equiv.log; exit 1)
	tail -1 $(ECO_EQUIV_DIR)/equiv.log

# every chain shifted on the revision's routed netlist; the change adds no flop, so the base's
# chain listing holds
eco-scan-shift: $(ECO_FINAL_NETLIST)
	$(MAKE) scan-shift SCAN_NETLISTS=$(ECO_FINAL_NETLIST) SCAN_SHIFT_DIR=$(ECO_BUILD_DIR)/scan_shift

# a metal-only change: no cell or fill added, removed, resized or moved between the two routed
# DEFs, and the spares whose connections changed, by name
ECO_CELLS_BAD_DIR = $(ECO_BUILD_DIR)/eco_cells_bad

eco-cells: $(ECO_FINAL_DEF)
	python3 $(PROJECT_ROOT)/scripts/eco_cells.py --metal-only $(FINAL_DEF) $(ECO_FINAL_DEF)

# the count must refuse a revision with one spare moved by a site, one with an inverter added,
# and a file that is no DEF
eco-cells-bad: $(ECO_FINAL_DEF)
	rm -rf $(ECO_CELLS_BAD_DIR)
	mkdir -p $(ECO_CELLS_BAD_DIR)
	for case in moved added; do \
		awk -f $(PROJECT_ROOT)/tests/cases/eco_cells_$$case.awk $(ECO_FINAL_DEF) > $(ECO_CELLS_BAD_DIR)/$$case.def || exit 1; \
		test $$(diff $(ECO_FINAL_DEF) $(ECO_CELLS_BAD_DIR)/$$case.def | grep -c '^>') -ge 1 || exit 1; \
		! python3 $(PROJECT_ROOT)/scripts/eco_cells.py --metal-only $(FINAL_DEF) $(ECO_CELLS_BAD_DIR)/$$case.def \
			> $(ECO_CELLS_BAD_DIR)/$$case.log || exit 1; \
	done
	grep '^FIGURE eco_cells_moved 1$$' $(ECO_CELLS_BAD_DIR)/moved.log
	grep '^ECO CELLS FAIL: 1 cells and 0 fill cells .* a metal-only change allows none' $(ECO_CELLS_BAD_DIR)/moved.log
	grep '^FIGURE eco_cells_added 1$$' $(ECO_CELLS_BAD_DIR)/added.log
	grep '^ECO CELLS FAIL: 1 cells and 0 fill cells .* a metal-only change allows none' $(ECO_CELLS_BAD_DIR)/added.log
	! python3 $(PROJECT_ROOT)/scripts/eco_cells.py --metal-only /dev/null $(ECO_FINAL_DEF) > $(ECO_CELLS_BAD_DIR)/empty.log
	grep '^ECO CELLS FAIL: /dev/null: no complete COMPONENTS section' $(ECO_CELLS_BAD_DIR)/empty.log
