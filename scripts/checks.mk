CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# the routed netlist and DEF once they exist, else the placed ones
SCAN_NETLISTS ?= $(FINAL_NETLIST) $(PLACED_NETLIST)
SCAN_LISTING ?= $(PNR_DIR)/reports/asap7/$(TOP)/base/scan_chains.txt
SCAN_SHIFT_DIR ?= $(BUILD_DIR)/scan_shift
SCAN_SHIFT_BAD_DIR ?= $(BUILD_DIR)/scan_shift_bad
SCAN_SHIFT_THREADS ?= 4
OUTLINE_DEF ?= $(or $(firstword $(wildcard $(FINAL_DEF) $(PLACED_DEF))),$(FINAL_DEF))
OUTLINE_BAD_DIR ?= $(BUILD_DIR)/outline_bad

.PHONY: scan-shift scan-shift-bad outline outline-bad bench-figures bench-figures-bad port-skew port-skew-bad \
	memory-gate-paths memory-gate-paths-bad endpoints endpoints-bad shared-leaf shared-leaf-bad port-arcs port-arcs-bad

# every chain shifted in the shift mode, on the gate-level netlist
scan-shift:
	python3 $(CHECKS_ROOT)/scripts/scan_shift.py --netlist $(SCAN_NETLISTS) --listing $(SCAN_LISTING) \
		--work $(SCAN_SHIFT_DIR) --threads $(SCAN_SHIFT_THREADS)

# the check must find one cut chain and one macro enabled in shift, and pass the seven other chains
scan-shift-bad:
	rm -rf $(SCAN_SHIFT_BAD_DIR)
	mkdir -p $(SCAN_SHIFT_BAD_DIR)
	test -n "$(firstword $(wildcard $(SCAN_NETLISTS)))" || { echo "no netlist: $(SCAN_NETLISTS)"; exit 1; }
	sed -f $(CHECKS_ROOT)/tests/cases/scan_break.sed -f $(CHECKS_ROOT)/tests/cases/scan_macro_enable.sed \
		$(firstword $(wildcard $(SCAN_NETLISTS))) > $(SCAN_SHIFT_BAD_DIR)/broken.v
	test $$(grep -c '\.SI(scan_en)' $(SCAN_SHIFT_BAD_DIR)/broken.v) -eq 1
	test $$(grep -c '\.ce_in(scan_en)' $(SCAN_SHIFT_BAD_DIR)/broken.v) -eq 1
	test $$(grep -c '\.ENA(scan_en)' $(SCAN_SHIFT_BAD_DIR)/broken.v) -eq 1
	! python3 $(CHECKS_ROOT)/scripts/scan_shift.py --netlist $(SCAN_SHIFT_BAD_DIR)/broken.v --listing $(SCAN_LISTING) \
		--work $(SCAN_SHIFT_BAD_DIR)/work --threads $(SCAN_SHIFT_THREADS) > $(SCAN_SHIFT_BAD_DIR)/scan_shift.log
	grep '^FAIL chain [0-7]: ' $(SCAN_SHIFT_BAD_DIR)/scan_shift.log
	grep '^FAIL macro .*u_tag_table\.g_macro\[0\]\.u_sram\.u_macro' $(SCAN_SHIFT_BAD_DIR)/scan_shift.log
	grep -x 'FIGURE scan_shift_chains_passed 7' $(SCAN_SHIFT_BAD_DIR)/scan_shift.log

# outline, aspect and utilization of the routed or placed design
outline:
	python3 $(CHECKS_ROOT)/scripts/outline.py $(OUTLINE_DEF)

# the check must refuse a die made wider than tall and a file that is no DEF
outline-bad:
	mkdir -p $(OUTLINE_BAD_DIR)
	! sed -f $(CHECKS_ROOT)/tests/cases/outline_wide.sed $(OUTLINE_DEF) | python3 $(CHECKS_ROOT)/scripts/outline.py /dev/stdin \
		> $(OUTLINE_BAD_DIR)/outline_wide.log
	grep '^FAIL aspect' $(OUTLINE_BAD_DIR)/outline_wide.log
	grep '^FAIL utilization' $(OUTLINE_BAD_DIR)/outline_wide.log
	! python3 $(CHECKS_ROOT)/scripts/outline.py /dev/null > $(OUTLINE_BAD_DIR)/outline_empty.log
	grep 'OUTLINE FAIL: unparsed input' $(OUTLINE_BAD_DIR)/outline_empty.log

# latency and rate figures of the bench runs against the specification
bench-figures: sim
	python3 $(CHECKS_ROOT)/scripts/bench_figures.py $(SIM_DIR)/+test=*.log

# the check must refuse a run over the limits, an interval printed twice and an unparsed figure
bench-figures-bad:
	! python3 $(CHECKS_ROOT)/scripts/bench_figures.py $(CHECKS_ROOT)/tests/cases/bench_figures_slow.log \
		> $(BUILD_DIR)/bench_figures_bad.log
	grep '^FAIL cpl_interval_cycles: 2.1 cycles over' $(BUILD_DIR)/bench_figures_bad.log
	grep '^FAIL dup_latency_cycles: 14 cycles over' $(BUILD_DIR)/bench_figures_bad.log
	grep '^FAIL unparsed: ' $(BUILD_DIR)/bench_figures_bad.log

# skew and insertion delay of the clock at the port registers of the routed design
SKEW_SPEF ?= $(PNR_RESULTS)/6_final.spef
SKEW_BAD_DIR ?= $(BUILD_DIR)/port_skew_bad

port-skew: $(FINAL_GDS)
	SKEW_NETLIST=$(FINAL_NETLIST) SKEW_SPEF=$(SKEW_SPEF) SKEW_SDC=$(CHECKS_ROOT)/constraints/func.sdc \
		sta -no_init -exit $(CHECKS_ROOT)/scripts/port_skew.tcl > $(BUILD_DIR)/port_skew.log 2>&1; \
		status=$$?; grep -E '^(FIGURE|PASS|FAIL|PORT SKEW)' $(BUILD_DIR)/port_skew.log; exit $$status

# the check must find a port register clocked ahead of its tree
port-skew-bad: $(FINAL_GDS)
	rm -rf $(SKEW_BAD_DIR)
	mkdir -p $(SKEW_BAD_DIR)
	sed -f $(CHECKS_ROOT)/tests/cases/port_skew_root_clock.sed $(FINAL_NETLIST) > $(SKEW_BAD_DIR)/netlist.v
	test $$(grep -c '\.CLK(clk)' $(SKEW_BAD_DIR)/netlist.v) -eq 1
	! SKEW_NETLIST=$(SKEW_BAD_DIR)/netlist.v SKEW_SPEF=$(SKEW_SPEF) SKEW_SDC=$(CHECKS_ROOT)/constraints/func.sdc \
		sta -no_init -exit $(CHECKS_ROOT)/scripts/port_skew.tcl > $(SKEW_BAD_DIR)/port_skew.log 2>&1
	grep '^FAIL clk: u_cpl_rx.g_queue\[7\].cqe\[122\]' $(SKEW_BAD_DIR)/port_skew.log
	grep '^PASS reg_clk' $(SKEW_BAD_DIR)/port_skew.log

# the memory clock gates of the routed block: setup slack at each gate's enable and hold slack
# at the memories' inputs, at the slow and the fast corner; a negative slack or a memory clock
# pin without its gate fails
GATE_PATHS_BAD_DIR ?= $(BUILD_DIR)/memory_gate_paths_bad

memory-gate-paths: $(FINAL_GDS)
	@status=0; for corner in SS FF; do \
		GATE_NETLIST=$(FINAL_NETLIST) GATE_SPEF=$(SKEW_SPEF) GATE_SDC=$(CHECKS_ROOT)/constraints/func.sdc GATE_CORNER=$$corner \
			sta -no_init -exit $(CHECKS_ROOT)/scripts/memory_gate_paths.tcl > $(BUILD_DIR)/memory_gate_paths_$$corner.log 2>&1 || status=1; \
		grep -E '^MEMORY GATES' $(BUILD_DIR)/memory_gate_paths_$$corner.log; \
	done; exit $$status

# the check must fail with the clock period cut to 500 ps, where the enables can't meet setup
memory-gate-paths-bad: $(FINAL_GDS)
	rm -rf $(GATE_PATHS_BAD_DIR)
	mkdir -p $(GATE_PATHS_BAD_DIR)
	sed -f $(CHECKS_ROOT)/tests/cases/memory_gate_period_cut.sed $(CHECKS_ROOT)/constraints/func.sdc > $(GATE_PATHS_BAD_DIR)/func.sdc
	! cmp -s $(CHECKS_ROOT)/constraints/func.sdc $(GATE_PATHS_BAD_DIR)/func.sdc
	! GATE_NETLIST=$(FINAL_NETLIST) GATE_SPEF=$(SKEW_SPEF) GATE_SDC=$(GATE_PATHS_BAD_DIR)/func.sdc GATE_CORNER=SS \
		sta -no_init -exit $(CHECKS_ROOT)/scripts/memory_gate_paths.tcl > $(GATE_PATHS_BAD_DIR)/memory_gate_paths.log 2>&1
	grep '^MEMORY GATES FAIL: negative slack at SS' $(GATE_PATHS_BAD_DIR)/memory_gate_paths.log

# hold buffers of the routed block by the endpoint class that they serve, with their delay at
# the fast corner (a report for the run records, not a check)
HOLD_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
HOLD_LIBS = $(foreach flavour,R L SL,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
	$(wildcard $(HOLD_LIB_DIR)/asap7sc7p5t_$(group)_$(flavour)VT_FF_nldm_*.lib*))) \
	$(foreach memory,fakeram_256x64 fakeram_256x128 fakeregfile_128x64 fakeram7_64x256,$(HOLD_LIB_DIR)/$(memory).lib)
HOLD_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(LAYOUT_LEFS)

hold-buffers: $(FINAL_GDS)
	DEF=$(FINAL_DEF) SPEF=$(SKEW_SPEF) LIBS="$(HOLD_LIBS)" LEFS="$(HOLD_LEFS)" REPORT=$(BUILD_DIR)/hold_buffers.txt \
		openroad -exit -no_init $(CHECKS_ROOT)/scripts/hold_buffers.tcl > $(BUILD_DIR)/hold_buffers.log 2>&1 \
		|| (tail -5 $(BUILD_DIR)/hold_buffers.log; exit 1)
	cat $(BUILD_DIR)/hold_buffers.txt

# every setup endpoint at the slow corner below ENDPOINT_SETUP_PS and every hold endpoint at the
# fast corner below ENDPOINT_HOLD_PS, counted by class with the worst path of each; a report for
# closure, which fails only where it cannot time the design
ENDPOINT_SETUP_PS ?= 0
ENDPOINT_HOLD_PS ?= 10
ENDPOINTS_BAD_DIR ?= $(BUILD_DIR)/endpoints_bad

endpoints: $(FINAL_GDS)
	@status=0; for check in SS:max:$(ENDPOINT_SETUP_PS) FF:min:$(ENDPOINT_HOLD_PS); do \
		corner=$${check%%:*}; rest=$${check#*:}; delay=$${rest%%:*}; slack=$${rest#*:}; \
		ENDPOINT_NETLIST=$(FINAL_NETLIST) ENDPOINT_SPEF=$(SKEW_SPEF) ENDPOINT_SDC=$(CHECKS_ROOT)/constraints/func.sdc \
			ENDPOINT_CORNER=$$corner ENDPOINT_DELAY=$$delay ENDPOINT_SLACK=$$slack \
			sta -no_init -exit $(CHECKS_ROOT)/scripts/timing_endpoints.tcl > $(BUILD_DIR)/endpoints_$$corner.log 2>&1 || status=1; \
		grep -q '^ENDPOINTS DONE' $(BUILD_DIR)/endpoints_$$corner.log || status=1; \
		grep -E '^(ENDPOINTS|CLASS)' $(BUILD_DIR)/endpoints_$$corner.log; \
	done; exit $$status

# the report must refuse constraints without clocks, where no path is timed
endpoints-bad: $(FINAL_GDS)
	rm -rf $(ENDPOINTS_BAD_DIR)
	mkdir -p $(ENDPOINTS_BAD_DIR)
	sed -f $(CHECKS_ROOT)/tests/cases/endpoints_no_clock.sed $(CHECKS_ROOT)/constraints/func.sdc > $(ENDPOINTS_BAD_DIR)/func.sdc
	! grep -q '^create_clock' $(ENDPOINTS_BAD_DIR)/func.sdc
	! ENDPOINT_NETLIST=$(FINAL_NETLIST) ENDPOINT_SPEF=$(SKEW_SPEF) ENDPOINT_SDC=$(ENDPOINTS_BAD_DIR)/func.sdc \
		ENDPOINT_CORNER=SS ENDPOINT_DELAY=max ENDPOINT_SLACK=0 \
		sta -no_init -exit $(CHECKS_ROOT)/scripts/timing_endpoints.tcl > $(ENDPOINTS_BAD_DIR)/endpoints.log 2>&1
	grep '^ENDPOINTS FAIL: ' $(ENDPOINTS_BAD_DIR)/endpoints.log

# the late change's event register and the four decision registers that it rewires on one leaf
SHARED_LEAF_BAD_DIR ?= $(BUILD_DIR)/shared_leaf_bad

shared-leaf: $(FINAL_GDS)
	python3 $(CHECKS_ROOT)/scripts/shared_leaf.py --netlist $(FINAL_NETLIST) --config $(CHECKS_ROOT)/flow/config.mk

# the check must refuse decision_send clocked from the port
shared-leaf-bad: $(FINAL_GDS)
	rm -rf $(SHARED_LEAF_BAD_DIR)
	mkdir -p $(SHARED_LEAF_BAD_DIR)
	sed -f $(CHECKS_ROOT)/tests/cases/shared_leaf_root_clock.sed $(FINAL_NETLIST) > $(SHARED_LEAF_BAD_DIR)/netlist.v
	! cmp -s $(FINAL_NETLIST) $(SHARED_LEAF_BAD_DIR)/netlist.v
	! python3 $(CHECKS_ROOT)/scripts/shared_leaf.py --netlist $(SHARED_LEAF_BAD_DIR)/netlist.v \
		--config $(CHECKS_ROOT)/flow/config.mk > $(SHARED_LEAF_BAD_DIR)/shared_leaf.log
	grep '^SHARED LEAF FAIL: .*clock nets: .*clk (u_lookup.decision_send' $(SHARED_LEAF_BAD_DIR)/shared_leaf.log

# each west and east port's arc in the base's slow view against its budget: the core period
# and the setup uncertainty of the functional constraints, the budgets outside the block that
# they give each edge, and the mean clock arrival at the port registers from the port skew check
PORT_ARC_PERIOD_PS = $(shell python3 -c 'print(round($(CORE_PERIOD_NS) * 1000))')
PORT_ARC_ARGS = --liberty $(HANDOFF_DIR)/base/$(TOP)_slow.lib --pins $(HANDOFF_DIR)/base/$(TOP)_pins.csv \
	--uncertainty-ps 35 --outside west=470 east=590
PORT_ARCS_BAD_DIR ?= $(BUILD_DIR)/port_arcs_bad

port-arcs: port-skew handoff-base
	insertion=$$(sed -n 's/^FIGURE insertion_delay_clk_ps //p' $(BUILD_DIR)/port_skew.log); \
	test -n "$$insertion" || { echo "PORT ARCS FAIL: no insertion delay in $(BUILD_DIR)/port_skew.log"; exit 1; }; \
	python3 $(CHECKS_ROOT)/scripts/port_arcs.py $(PORT_ARC_ARGS) --period-ps $(PORT_ARC_PERIOD_PS) --insertion-ps $$insertion \
		| tee $(BUILD_DIR)/port_arcs.log; exit $${PIPESTATUS[0]}

# the check must refuse the arcs at a period of 600 ps, where the east inputs have no budget left
port-arcs-bad: port-skew handoff-base
	mkdir -p $(PORT_ARCS_BAD_DIR)
	insertion=$$(sed -n 's/^FIGURE insertion_delay_clk_ps //p' $(BUILD_DIR)/port_skew.log); \
	! python3 $(CHECKS_ROOT)/scripts/port_arcs.py $(PORT_ARC_ARGS) --period-ps 600 --insertion-ps $$insertion \
		> $(PORT_ARCS_BAD_DIR)/port_arcs.log
	grep '^FAIL east input cpl_in_valid: setup' $(PORT_ARCS_BAD_DIR)/port_arcs.log
	grep '^PORT ARCS FAIL: ' $(PORT_ARCS_BAD_DIR)/port_arcs.log
