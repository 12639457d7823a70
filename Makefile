SHELL := /bin/bash
.DEFAULT_GOAL := ci

include tools/tools.mk
include flow/flow.mk
include flow/handoff.mk
include flow/eco.mk
include scripts/checks.mk
include model/model.mk

SIGNOFF_CONFIG = signoff/fatsia_cpe.toml
SIM_DIR = build/sim
SIM_4STATE_DIR = build/sim_4state
SIM_4STATE_BAD_DIR = build/sim_4state_bad
SIM_RUN_LIMIT_S ?= 300
SIM_THREADS ?= 4
SIGNOFF_THREADS ?= 8
MODEL_FILES = $(sort $(wildcard rtl/models/*.sv))
BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/fatsia_cpe.json"))["bench"]["files"]))')
# probes bound into the RTL for the checks at internal ports; sign-off's bench may not reach
# inside the design, so they stay out of its file list and run here alone
PROBE_FILES = tb/cpe_lookup_probe.sv tb/cpe_macro_probe.sv
BENCH_RUNS = $(shell python3 -c 'import json; [print(r.replace(" ", ",")) for r in json.load(open("designs/fatsia_cpe.json"))["bench"]["plusargs"]]')
# the core clock period of the bench runs, the first clock's in the design description
CORE_PERIOD_NS = $(shell python3 -c 'import json; print(json.load(open("designs/fatsia_cpe.json"))["clocks"][0]["period_ns"])')

include eco/eco.mk

.PHONY: ci ci-lanes sim sim-4state sim-4state-bad xcheck xcheck-bad vt-share vt-share-placed vt-share-bad early signoff-function signoff \
	own-checks eco-own-checks eco-xcheck eco-signoff-function handoff-views release

# the bench in Verilator, one run per plusargs entry; the simulator's own report follows the
# bench's last line, so the verdict is the last line that starts with BENCH
sim: $(SIM_DIR)/obj/Vfatsia_cpe_tb
	@fail=0; \
	for run in $(BENCH_RUNS); do \
		args=$$(echo $$run | tr ',' ' '); \
		if $< $$args +probes +period_ns=$(CORE_PERIOD_NS) > $(SIM_DIR)/$$run.log 2>&1 && grep '^BENCH ' $(SIM_DIR)/$$run.log | tail -1 | grep -q '^BENCH PASS'; then \
			echo "PASS $$run"; \
		else \
			echo "FAIL $$run"; tail -5 $(SIM_DIR)/$$run.log; fail=1; \
		fi; \
	done; \
	exit $$fail

$(SIM_DIR)/obj/Vfatsia_cpe_tb: $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES) $(PROBE_FILES)
	mkdir -p $(SIM_DIR)
	verilator --binary --timing -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module fatsia_cpe_tb \
		-Mdir $(SIM_DIR)/obj $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES) $(PROBE_FILES) > $(SIM_DIR)/build.log 2>&1 \
		|| (tail -20 $(SIM_DIR)/build.log; exit 1)

# every bench run in the four-state simulator: file list, log folder, extra plusargs; judged
# as in sim
define bench_4state
fail=0; \
for run in $(BENCH_RUNS); do \
	args=$$(echo $$run | tr ',' ' '); \
	if timeout $(SIM_RUN_LIMIT_S) $(call SIMULATE_BENCH,$(1),fatsia_cpe_tb,$$args $(3) +period_ns=$(CORE_PERIOD_NS)) > $(2)/$$run.log 2>&1 \
		&& grep '^BENCH ' $(2)/$$run.log | tail -1 | grep -q '^BENCH PASS'; then \
		echo "PASS $$run"; \
	else \
		echo "FAIL $$run"; tail -5 $(2)/$$run.log; fail=1; \
	fi; \
done; \
exit $$fail
endef

# the bench in the four-state simulator; sign-off keeps Verilator
sim-4state:
	rm -rf $(SIM_4STATE_DIR)
	mkdir -p $(SIM_4STATE_DIR)
	printf '%s\n' $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES) $(PROBE_FILES) > $(SIM_4STATE_DIR)/files.f
	@$(call bench_4state,$(SIM_4STATE_DIR)/files.f,$(SIM_4STATE_DIR),+probes)

# the same runs must fail on the control register without its reset, each with BENCH FAIL
sim-4state-bad:
	rm -rf $(SIM_4STATE_BAD_DIR)
	mkdir -p $(SIM_4STATE_BAD_DIR)
	sed -f tests/cases/xcheck_enable_no_reset.sed rtl/cpe_regs.sv > $(SIM_4STATE_BAD_DIR)/cpe_regs.sv
	! cmp -s rtl/cpe_regs.sv $(SIM_4STATE_BAD_DIR)/cpe_regs.sv
	printf '%s\n' $(subst $(PROJECT_ROOT)/rtl/cpe_regs.sv,$(SIM_4STATE_BAD_DIR)/cpe_regs.sv,$(RTL_FILES)) $(MODEL_FILES) $(BENCH_FILES) \
		> $(SIM_4STATE_BAD_DIR)/files.f
	@! ($(call bench_4state,$(SIM_4STATE_BAD_DIR)/files.f,$(SIM_4STATE_BAD_DIR)))
	@for run in $(BENCH_RUNS); do \
		grep '^BENCH ' $(SIM_4STATE_BAD_DIR)/$$run.log | tail -1 | grep -q '^BENCH FAIL' || { echo "no BENCH FAIL in $$run"; exit 1; }; \
	done

# no control output unknown after reset, in the four-state simulator
XCHECK_DIR ?= build/xcheck

xcheck:
	mkdir -p $(XCHECK_DIR)
	printf '%s\n' $(RTL_FILES) $(MODEL_FILES) tb/xcheck_tb.sv > $(XCHECK_DIR)/files.f
	$(SIMULATE) -f $(XCHECK_DIR)/files.f --top xcheck_tb --seed 1 > $(XCHECK_DIR)/xcheck.log 2>&1; \
		tail -3 $(XCHECK_DIR)/xcheck.log; grep -q '^XCHECK PASS' $(XCHECK_DIR)/xcheck.log

# the check must find the unknown left by a control register without its reset
xcheck-bad:
	rm -rf build/xcheck_bad
	mkdir -p build/xcheck_bad
	sed -f tests/cases/xcheck_enable_no_reset.sed rtl/cpe_regs.sv > build/xcheck_bad/cpe_regs.sv
	! cmp -s rtl/cpe_regs.sv build/xcheck_bad/cpe_regs.sv
	printf '%s\n' $(subst $(PROJECT_ROOT)/rtl/cpe_regs.sv,build/xcheck_bad/cpe_regs.sv,$(RTL_FILES)) $(MODEL_FILES) tb/xcheck_tb.sv \
		> build/xcheck_bad/files.f
	$(SIMULATE) -f build/xcheck_bad/files.f --top xcheck_tb --seed 1 > build/xcheck_bad/xcheck.log 2>&1; \
		grep '^XCHECK FAIL' build/xcheck_bad/xcheck.log

vt-share: $(FINAL_NETLIST)
	python3 scripts/vt_share.py $(FINAL_NETLIST)

vt-share-placed: $(PLACED_DEF)
	python3 scripts/vt_share.py $(PLACED_DEF)

# the check must refuse a netlist with half its cells in SLVT
vt-share-bad:
	! python3 scripts/vt_share.py tests/cases/vt_share_bad.v

# function checks of the sign-off command on the sources; coverage since the RTL freeze
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS)

# the late-change revision's lock, design and bench, on the patched sources
eco-signoff-function: eco-src
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_THREADS) --out build/signoff/eco_function

# constraints and taps on the placed design, in a folder of its own so that it can run beside
# the function checks
early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(SIGNOFF_THREADS) --out build/signoff/early

# what CI runs: three lanes side by side, each a list of steps run one after another, with the
# cores that its steps may use (15 in all); the runs that show each own check refusing its bad
# input judge the checks, not the design, so they run with the own checks of make signoff
CI_LANES = function sources layout
CI_STEPS_function = signoff-function
CI_THREADS_function = SIGNOFF_THREADS=8
CI_STEPS_sources = eco-signoff-function xcheck sim-4state
CI_THREADS_sources = SIGNOFF_THREADS=3
CI_STEPS_layout = place check-floorplan equiv early vt-share-placed
CI_THREADS_layout = PNR_THREADS=4 SIGNOFF_THREADS=4
CI_STEPS = $(foreach lane,$(CI_LANES),$(CI_STEPS_$(lane)))

ci: $(CI_STEPS)

# one line a lane for .ci/run: its name, its thread settings and its steps
ci-lanes:
	@$(foreach lane,$(CI_LANES),echo "$(lane)|$(CI_THREADS_$(lane))|$(CI_STEPS_$(lane))";)

# the project's own checks on the routed design
own-checks: gds
	$(MAKE) xcheck xcheck-bad sim-4state sim-4state-bad vt-share vt-share-bad scan-shift scan-shift-bad outline outline-bad \
		bench-figures bench-figures-bad port-skew port-skew-bad check-floorplan check-floorplan-bad equiv equiv-bad \
		memory-gate-paths memory-gate-paths-bad shared-leaf shared-leaf-bad endpoints endpoints-bad

# the own checks of the late-change revision: its bench, the mutants of its change, the
# four-state reset check on its sources, equivalence with its sources, every scan chain, and the
# cells that the ECO touched
ECO_SIGNOFF_CONFIG = signoff/fatsia_cpe_eco.toml

eco-xcheck: eco-src
	$(MAKE) xcheck XCHECK_DIR=$(ECO_BUILD_DIR)/xcheck RTL_FILES="$(ECO_RTL_FILES)"

eco-own-checks: eco
	$(MAKE) eco-sim eco-sim-bad eco-mutants eco-mutants-bad eco-xcheck eco-equiv eco-scan-shift eco-cells eco-cells-bad

# the hand-off views start from the routed databases of both revisions, built if missing
handoff: $(FINAL_GDS) $(ECO_FINAL_GDS)

# both revisions from a clean build: every stage to GDS, the ECO on the base's routed database,
# the whole sign-off run of each, and beside them, one after another, the own checks of each and
# the hand-off views, each part with its own log; every part runs, and the target fails if any failed.
# SIGNOFF_RECORD=--record writes runs/signoff.csv from the run.
SIGNOFF_RECORD ?=
CHECK_LOGS = build/checks

signoff:
	rm -rf $(BUILD_DIR) $(ECO_BUILD_DIR) build/handoff $(CHECK_LOGS)
	mkdir -p $(CHECK_LOGS)
	$(MAKE) gds bumps
	$(MAKE) eco-src eco-synth eco
	status=0; \
	( for part in own-checks eco-own-checks handoff-views; do \
		$(MAKE) --no-print-directory $$part > $(CHECK_LOGS)/$$part.log 2>&1; echo $$? > $(CHECK_LOGS)/$$part.rc; \
	done ) & \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) || status=1; \
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) || status=1; \
	wait; \
	for part in own-checks eco-own-checks handoff-views; do \
		if [ "$$(cat $(CHECK_LOGS)/$$part.rc)" = 0 ]; then echo "PASS $$part"; else echo "FAIL $$part: $(CHECK_LOGS)/$$part.log"; status=1; fi; \
	done; \
	exit $$status

handoff-views: handoff handoff-check-bad pin-order-bad port-arcs port-arcs-bad

# the release bars on both revisions, once make signoff has written runs/signoff.csv and it is
# committed: every check again, its figures compared with that record, and nothing pending
release:
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --release --out build/signoff/release || status=1; \
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --release --out build/signoff/eco_release || status=1; \
	exit $$status
