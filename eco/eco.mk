# late change: the frozen sources with eco/rtl.patch and eco/tb.patch applied to a copy; the
# revision's folder, design description and RTL list are those of the flow's ECO rules
ECO_SRC = $(ECO_BUILD_DIR)/src
ECO_PATCHES = $(PROJECT_ROOT)/eco/rtl.patch $(PROJECT_ROOT)/eco/tb.patch
ECO_BASE_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv $(PROJECT_ROOT)/tb/*.sv))
ECO_PATCH_FUZZ ?= 0

ECO_BENCH_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(ECO_DESIGN_JSON)))

# the design's runs hold the re-execution tests inside the duplicates run, since a bench has
# twelve runs at most; the simulator runs them alone as well
ECO_RUNS = $(shell python3 -c 'import json, sys; [print(r.replace(" ", ",")) for r in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' $(ECO_DESIGN_JSON)) \
	+test=reexec

ECO_SIM_DIR = $(ECO_BUILD_DIR)/sim
ECO_PROBE_FILES = $(addprefix $(ECO_SRC)/,$(PROBE_FILES))

.PHONY: eco-src eco-sim eco-sim-bad eco-synth eco-patches

# a hunk that needs fuzz fails the target, so a moved base is seen at once; to follow it,
# ECO_PATCH_FUZZ=3 applies the patches loosely, the copy is mended by hand where a .rej file
# is left, and eco-patches writes them back
eco-src: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(ECO_PATCHES) $(ECO_BASE_FILES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(PROJECT_ROOT)/rtl $(PROJECT_ROOT)/tb $(ECO_SRC)/
	cd $(PROJECT_ROOT) && sha256sum $(patsubst $(PROJECT_ROOT)/%,%,$(ECO_BASE_FILES)) > $(ECO_SRC)/base.sha256
	cd $(ECO_SRC) && for patch_file in $(ECO_PATCHES); do \
		patch -p1 -N -s -F $(ECO_PATCH_FUZZ) --no-backup-if-mismatch < $$patch_file || exit 1; \
	done
	touch $@

# write both patches from the edited copy; the copy must stem from the present base
eco-patches:
	cd $(PROJECT_ROOT) && sha256sum --quiet -c $(ECO_SRC)/base.sha256
	cd $(PROJECT_ROOT) && for part in rtl tb; do \
		for file in $$part/*.sv; do \
			diff -u --label a/$$file --label b/$$file $$file $(ECO_SRC)/$$file; \
			test $$? -le 1 || exit 1; \
		done > eco/$$part.patch || exit 1; \
	done
	touch $(ECO_SRC)/applied

# the bench in the simulator with the probes, one run per plusargs entry of the revision's design
eco-sim: $(ECO_SIM_DIR)/obj/Vfatsia_cpe_tb
	@fail=0; \
	for run in $(ECO_RUNS); do \
		args=$$(echo $$run | tr ',' ' '); \
		if $< $$args +probes +period_ns=$(CORE_PERIOD_NS) > $(ECO_SIM_DIR)/$$run.log 2>&1 && grep '^BENCH ' $(ECO_SIM_DIR)/$$run.log | tail -1 | grep -q '^BENCH PASS'; then \
			echo "PASS $$run"; \
		else \
			echo "FAIL $$run"; tail -5 $(ECO_SIM_DIR)/$$run.log; fail=1; \
		fi; \
	done; \
	exit $$fail

$(ECO_SIM_DIR)/obj/Vfatsia_cpe_tb: $(ECO_SRC)/applied $(MODEL_FILES)
	mkdir -p $(ECO_SIM_DIR)
	verilator --binary --timing -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module fatsia_cpe_tb \
		-Mdir $(ECO_SIM_DIR)/obj $(ECO_RTL_FILES) $(MODEL_FILES) $(ECO_BENCH_FILES) $(ECO_PROBE_FILES) > $(ECO_SIM_DIR)/build.log 2>&1 \
		|| (tail -20 $(ECO_SIM_DIR)/build.log; exit 1)

eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_NETLIST): $(ECO_SRC)/applied $(PROJECT_ROOT)/constraints/func.sdc $(TOOLS_DIR)/synth.tcl
	mkdir -p $(ECO_SYNTH_DIR)/reports $(ECO_SYNTH_DIR)/stages
	cd $(PROJECT_ROOT) && $(SYNTHESIZE) $(TOP) constraints/func.sdc $@ $(ECO_SYNTH_DIR)/reports $(ECO_SYNTH_DIR)/stages \
		$(ECO_RTL_FILES) > $(ECO_SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1)

# the revision's bench must refuse the frozen RTL, which replays what it should execute again
ECO_BAD_DIR = $(ECO_BUILD_DIR)/sim_base

eco-sim-bad: $(ECO_BAD_DIR)/obj/Vfatsia_cpe_tb
	$< +test=reexec +probes +period_ns=$(CORE_PERIOD_NS) > $(ECO_BAD_DIR)/reexec.log 2>&1; \
		grep '^BENCH ' $(ECO_BAD_DIR)/reexec.log | tail -1 | grep -q '^BENCH FAIL'
	grep -m 1 '^ERROR .*command missing at cmd_out: .*re-execution' $(ECO_BAD_DIR)/reexec.log

$(ECO_BAD_DIR)/obj/Vfatsia_cpe_tb: $(ECO_SRC)/applied $(RTL_FILES) $(MODEL_FILES)
	mkdir -p $(ECO_BAD_DIR)
	verilator --binary --timing -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module fatsia_cpe_tb \
		-Mdir $(ECO_BAD_DIR)/obj $(RTL_FILES) $(MODEL_FILES) $(ECO_BENCH_FILES) $(ECO_PROBE_FILES) > $(ECO_BAD_DIR)/build.log 2>&1 \
		|| (tail -20 $(ECO_BAD_DIR)/build.log; exit 1)

# mutants of the changed decision and of the retry bit that reaches it, each on a copy of the
# patched sources: the revision's bench must fail on each, but for those whose entry gives the
# reason why no run can see them
ECO_MUTANT_LIST = $(PROJECT_ROOT)/tests/cases/eco_mutants.toml
ECO_MUTANT_DIR = $(ECO_BUILD_DIR)/mutants
ECO_MUTANT_JOBS ?= 3
ECO_MUTANT_RUN = python3 $(PROJECT_ROOT)/scripts/eco_mutants.py --source $(ECO_SRC) \
	--files $(ECO_RTL_FILES) $(ECO_BENCH_FILES) $(ECO_PROBE_FILES) --models $(addprefix $(PROJECT_ROOT)/,$(MODEL_FILES)) \
	--runs $(ECO_RUNS) --period $(CORE_PERIOD_NS) --reference $(ECO_SIM_DIR)/obj/Vfatsia_cpe_tb --jobs $(ECO_MUTANT_JOBS) --threads $(SIM_THREADS)

.PHONY: eco-mutants eco-mutants-bad

eco-mutants: $(ECO_SIM_DIR)/obj/Vfatsia_cpe_tb
	$(ECO_MUTANT_RUN) --list $(ECO_MUTANT_LIST) --out $(ECO_MUTANT_DIR) | tee $(ECO_BUILD_DIR)/mutants.log
	grep -q '^MUTANTS PASS' $(ECO_BUILD_DIR)/mutants.log

# the check must refuse a list with a line that the sources lack, an entry without its change,
# and a mutant that survives with no reason given
eco-mutants-bad: $(ECO_SIM_DIR)/obj/Vfatsia_cpe_tb
	! $(ECO_MUTANT_RUN) --list $(PROJECT_ROOT)/tests/cases/eco_mutants_bad.toml --out $(ECO_MUTANT_DIR)_bad \
		> $(ECO_BUILD_DIR)/mutants_bad.log
	grep '^FAIL absent_line: the line is found 0 times in rtl/cpe_lookup.sv, not once' $(ECO_BUILD_DIR)/mutants_bad.log
	grep '^FAIL no_change lacks mutated' $(ECO_BUILD_DIR)/mutants_bad.log
	grep '^FAIL event_hit_unlisted survived every run' $(ECO_BUILD_DIR)/mutants_bad.log
	grep '^MUTANTS FAIL: 3 of 3 entries not met' $(ECO_BUILD_DIR)/mutants_bad.log
