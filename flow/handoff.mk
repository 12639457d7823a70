HANDOFF_DIR = $(PROJECT_ROOT)/build/handoff
HANDOFF_REVISIONS ?= base eco
HANDOFF_THREADS ?= 4

# inputs of each revision: the router's database, which the views are written from, and the
# DEF, netlist and GDS that sign-off read
HANDOFF_BASE_BUILD ?= $(BUILD_DIR)
HANDOFF_ODB_base ?= $(HANDOFF_BASE_BUILD)/flow/results/asap7/$(TOP)/base/6_final.odb
HANDOFF_DEF_base ?= $(HANDOFF_BASE_BUILD)/final/$(TOP).def
HANDOFF_NETLIST_base ?= $(HANDOFF_BASE_BUILD)/final/$(TOP).v
HANDOFF_GDS_base ?= $(HANDOFF_BASE_BUILD)/final/$(TOP).gds
HANDOFF_MAKER_base = make gds

HANDOFF_ECO_BUILD ?= $(PROJECT_ROOT)/build/$(TOP)_eco
HANDOFF_ODB_eco ?= $(HANDOFF_ECO_BUILD)/final/$(TOP).odb
HANDOFF_DEF_eco ?= $(HANDOFF_ECO_BUILD)/final/$(TOP).def
HANDOFF_NETLIST_eco ?= $(HANDOFF_ECO_BUILD)/final/$(TOP).v
HANDOFF_GDS_eco ?= $(HANDOFF_ECO_BUILD)/final/$(TOP).gds
HANDOFF_MAKER_eco = the ECO stage

# timing views: the kit's cells at one corner, all three threshold voltages, and the memories,
# whose only view is typical
HANDOFF_PLATFORM = $(FLOW_HOME)/platforms/asap7
HANDOFF_LIB_DIR = $(HANDOFF_PLATFORM)/lib/NLDM
handoff_cell_libs = $(foreach vt,R L SL,$(foreach group,AO_$(vt)VT_$(1)_nldm_211120.lib.gz INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
	OA_$(vt)VT_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz SEQ_$(vt)VT_$(1)_nldm_220123.lib,\
	$(HANDOFF_LIB_DIR)/asap7sc7p5t_$(group)))
HANDOFF_MEMORY_LIBS = $(foreach memory,fakeram_256x64 fakeram_256x128 fakeregfile_128x64 fakeram7_64x256,$(HANDOFF_LIB_DIR)/$(memory).lib)
HANDOFF_LIBS_slow = $(call handoff_cell_libs,SS) $(HANDOFF_MEMORY_LIBS)
HANDOFF_LIBS_typical = $(call handoff_cell_libs,TT) $(HANDOFF_MEMORY_LIBS)
HANDOFF_LIBS_fast = $(call handoff_cell_libs,FF) $(HANDOFF_MEMORY_LIBS)
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift

# parasitics: the kit's only extraction rules
HANDOFF_RC_RULES = $(HANDOFF_PLATFORM)/rcx_patterns.rules

# the timing views come from the functional constraints without the port drivers: the model
# would count a driver's delay into every arc, which the chip's own drivers then add again
HANDOFF_VIEW_SDC = $(HANDOFF_DIR)/work/func_views.sdc

# arcs compared between corners; each must be set by its data path, so that a slower corner
# gives a larger value. The setup arc is rsp_out_ready's, which passes the response path's
# logic before its registers; an input taken straight into a register, such as cpl_in_valid,
# has a setup arc near the clock insertion less a short data path, whose corners can cross.
HANDOFF_CLOCK = clk
HANDOFF_OUTPUT_ARC = cmd_out_valid
HANDOFF_SETUP_ARC = rsp_out_ready

HANDOFF_RUN = $(PNR_EXE) -exit -no_init -no_splash -threads $(HANDOFF_THREADS)

# one step, its log, and its wall time in the revision's list of steps
# arguments: revision, step name, log, command
define handoff_step
	@mkdir -p $(HANDOFF_DIR)/$(1)/logs
	@start=$$(date +%s%N); \
	$(4) > $(3) 2>&1 || { tail -20 $(3); echo "FAIL $(1) $(2): see $(3)"; exit 1; }; \
	seconds=$$(awk -v start=$$start -v end=$$(date +%s%N) 'BEGIN { printf "%.1f", (end - start) / 1e9 }'); \
	echo "STEP $(1) $(2) $$seconds s" | tee -a $(HANDOFF_DIR)/$(1)/logs/steps.txt
endef

.PHONY: handoff pin-order-bad handoff-check-bad $(addprefix handoff-,$(HANDOFF_REVISIONS)) \
	$(addprefix handoff-inputs-,$(HANDOFF_REVISIONS))

# each revision in a make of its own, so that a missing revision leaves the others built; the
# pins are frozen after the base, so every revision built must have the first one's pin order
handoff:
	@status=0; \
	built=""; \
	for revision in $(HANDOFF_REVISIONS); do \
		if $(MAKE) --no-print-directory handoff-$$revision; then \
			built="$$built $$revision"; \
		else \
			echo "HANDOFF FAIL $$revision"; status=1; \
		fi; \
	done; \
	first=$$(echo $$built | cut -d' ' -f1); \
	for revision in $$built; do \
		if [ $$revision != $$first ]; then \
			if cmp -s $(HANDOFF_DIR)/$$first/$(TOP)_pins.csv $(HANDOFF_DIR)/$$revision/$(TOP)_pins.csv; then \
				echo "PASS pin order of $$revision equals $$first's"; \
			else \
				echo "FAIL pin order of $$revision differs from $$first's"; status=1; \
			fi; \
		fi; \
	done; \
	exit $$status

$(HANDOFF_VIEW_SDC): $(PROJECT_ROOT)/constraints/func.sdc
	mkdir -p $(dir $@)
	grep -v '^set_driving_cell' $< > $@
	! grep -q 'set_driving_cell' $@
	test $$(grep -c '' $@) -eq $$(( $$(grep -c '' $<) - $$(grep -c '^set_driving_cell' $<) ))

# rules of one revision
# argument: revision
define handoff_revision
HANDOFF_OUT_$(1) = $(HANDOFF_DIR)/$(1)
HANDOFF_INPUTS_$(1) = $$(HANDOFF_ODB_$(1)) $$(HANDOFF_DEF_$(1)) $$(HANDOFF_NETLIST_$(1)) $$(HANDOFF_GDS_$(1))
HANDOFF_SPEFS_$(1) = $$(foreach corner,$(HANDOFF_CORNERS),$$(HANDOFF_OUT_$(1))/$(TOP)_$$(corner).spef)
HANDOFF_VIEWS_$(1) = $$(addprefix $$(HANDOFF_OUT_$(1))/$(TOP),.gds .def .v .lef _pins.csv) $$(HANDOFF_SPEFS_$(1)) \
	$$(foreach corner,$(HANDOFF_CORNERS),$$(HANDOFF_OUT_$(1))/$(TOP)_$$(corner).lib) \
	$$(foreach mode,$(HANDOFF_MODES),$$(HANDOFF_OUT_$(1))/$(TOP)_$$(mode).sdc)

handoff-$(1): $$(HANDOFF_OUT_$(1))/check.log
	@cat $$(HANDOFF_OUT_$(1))/logs/steps.txt 2>/dev/null || echo "HANDOFF $(1): views up to date"
	@echo "HANDOFF PASS $(1): $$(HANDOFF_OUT_$(1))"

# a missing input stops this revision before any step, with the step that makes it
handoff-inputs-$(1):
	@missing="$$(filter-out $$(wildcard $$(HANDOFF_INPUTS_$(1))),$$(HANDOFF_INPUTS_$(1)))"; \
	if [ -n "$$$$missing" ]; then \
		echo "HANDOFF $(1): $$(HANDOFF_MAKER_$(1)) has not made $$$$missing"; exit 1; \
	fi
	@mkdir -p $$(HANDOFF_OUT_$(1))/logs
	@rm -f $$(HANDOFF_OUT_$(1))/logs/steps.txt

$$(HANDOFF_OUT_$(1))/$(TOP).gds: $$(wildcard $$(HANDOFF_GDS_$(1))) | handoff-inputs-$(1)
	$$(call handoff_step,$(1),gds,$$(HANDOFF_OUT_$(1))/logs/copy_gds.log,cp $$(HANDOFF_GDS_$(1)) $$@)

$$(HANDOFF_OUT_$(1))/$(TOP).def: $$(wildcard $$(HANDOFF_DEF_$(1))) | handoff-inputs-$(1)
	$$(call handoff_step,$(1),def,$$(HANDOFF_OUT_$(1))/logs/copy_def.log,cp $$(HANDOFF_DEF_$(1)) $$@)

$$(HANDOFF_OUT_$(1))/$(TOP).v: $$(wildcard $$(HANDOFF_NETLIST_$(1))) | handoff-inputs-$(1)
	$$(call handoff_step,$(1),netlist,$$(HANDOFF_OUT_$(1))/logs/copy_netlist.log,cp $$(HANDOFF_NETLIST_$(1)) $$@)

$$(HANDOFF_OUT_$(1))/$(TOP).lef: $$(wildcard $$(HANDOFF_ODB_$(1))) $(FLOW_DIR)/handoff_abstract.tcl | handoff-inputs-$(1)
	$$(call handoff_step,$(1),lef,$$(HANDOFF_OUT_$(1))/logs/abstract.log,\
		HANDOFF_ODB=$$(HANDOFF_ODB_$(1)) HANDOFF_LEF=$$@ $(HANDOFF_RUN) $(FLOW_DIR)/handoff_abstract.tcl)

$$(HANDOFF_SPEFS_$(1)) &: $$(wildcard $$(HANDOFF_ODB_$(1))) $(FLOW_DIR)/handoff_parasitics.tcl | handoff-inputs-$(1)
	$$(call handoff_step,$(1),spef,$$(HANDOFF_OUT_$(1))/logs/parasitics.log,\
		HANDOFF_ODB=$$(HANDOFF_ODB_$(1)) HANDOFF_SPEFS="$$(HANDOFF_SPEFS_$(1))" HANDOFF_RC_RULES=$(HANDOFF_RC_RULES) \
		$(HANDOFF_RUN) $(FLOW_DIR)/handoff_parasitics.tcl)

# each corner in a session of its own: with several corners loaded, every view would take the
# slow corner's clock to output
$$(HANDOFF_OUT_$(1))/$(TOP)_%.lib: $$(wildcard $$(HANDOFF_ODB_$(1))) $$(HANDOFF_OUT_$(1))/$(TOP)_%.spef $(HANDOFF_VIEW_SDC) \
		$(FLOW_DIR)/handoff_timing.tcl | handoff-inputs-$(1)
	$$(call handoff_step,$(1),liberty_$$*,$$(HANDOFF_OUT_$(1))/logs/timing_$$*.log,\
		HANDOFF_ODB=$$(HANDOFF_ODB_$(1)) HANDOFF_LIBS="$$(HANDOFF_LIBS_$$*)" HANDOFF_CORNER=$$* \
		HANDOFF_SPEF=$$(HANDOFF_OUT_$(1))/$(TOP)_$$*.spef HANDOFF_SDC=$(HANDOFF_VIEW_SDC) \
		HANDOFF_LIBRARY=$(TOP)_$(1)_$$* HANDOFF_LIBERTY=$$@ $(HANDOFF_RUN) $(FLOW_DIR)/handoff_timing.tcl)

$$(HANDOFF_OUT_$(1))/$(TOP)_%.sdc: $$(wildcard $$(HANDOFF_ODB_$(1))) $(PROJECT_ROOT)/constraints/%.sdc $$(HANDOFF_SPEFS_$(1)) \
		$(FLOW_DIR)/handoff_constraints.tcl | handoff-inputs-$(1)
	$$(call handoff_step,$(1),sdc_$$*,$$(HANDOFF_OUT_$(1))/logs/constraints_$$*.log,\
		HANDOFF_ODB=$$(HANDOFF_ODB_$(1)) HANDOFF_LIBS_SLOW="$(HANDOFF_LIBS_slow)" HANDOFF_LIBS_FAST="$(HANDOFF_LIBS_fast)" \
		HANDOFF_SPEF_SLOW=$$(HANDOFF_OUT_$(1))/$(TOP)_slow.spef HANDOFF_SPEF_FAST=$$(HANDOFF_OUT_$(1))/$(TOP)_fast.spef \
		HANDOFF_MODE_SDC=$(PROJECT_ROOT)/constraints/$$*.sdc HANDOFF_SDC=$$@ $(HANDOFF_RUN) $(FLOW_DIR)/handoff_constraints.tcl)

$$(HANDOFF_OUT_$(1))/$(TOP)_pins.csv: $$(wildcard $$(HANDOFF_DEF_$(1))) $(PROJECT_ROOT)/scripts/pin_order.py | handoff-inputs-$(1)
	$$(call handoff_step,$(1),pin_order,$$(HANDOFF_OUT_$(1))/logs/pin_order.log,\
		python3 $(PROJECT_ROOT)/scripts/pin_order.py $$(HANDOFF_DEF_$(1)) --table $$@)

# the views read back: Liberty by the timer, then the LEF's pins against the DEF's and one
# clock to output and one setup arc across the corners
$$(HANDOFF_OUT_$(1))/check.log: $$(HANDOFF_VIEWS_$(1)) $(PROJECT_ROOT)/scripts/check_views.py $(PROJECT_ROOT)/scripts/liberty_read_back.tcl
	$$(call handoff_step,$(1),read_back,$$(HANDOFF_OUT_$(1))/logs/read_back.log,\
		READ_BACK_LIBERTY="$$(foreach corner,$(HANDOFF_CORNERS),$$(HANDOFF_OUT_$(1))/$(TOP)_$$(corner).lib)" READ_BACK_CELL=$(TOP) \
		sta -no_init -exit $(PROJECT_ROOT)/scripts/liberty_read_back.tcl)
	@grep '^LIBERTY ' $$(HANDOFF_OUT_$(1))/logs/read_back.log
	$$(call handoff_step,$(1),check,$$@.part,\
		python3 $(PROJECT_ROOT)/scripts/check_views.py --def $$(HANDOFF_OUT_$(1))/$(TOP).def --lef $$(HANDOFF_OUT_$(1))/$(TOP).lef \
		--liberty $$(foreach corner,$(HANDOFF_CORNERS),$$(HANDOFF_OUT_$(1))/$(TOP)_$$(corner).lib) \
		--clock $(HANDOFF_CLOCK) --output-arc $(HANDOFF_OUTPUT_ARC) --setup-arc $(HANDOFF_SETUP_ARC))
	@grep -E '^(FIGURE|PASS|FAIL|VIEWS)' $$@.part
	@mv $$@.part $$@
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_revision,$(revision))))

# the pin order must refuse ports off their edges, out of bit order, unplaced or unknown, and a
# file that is no DEF
pin-order-bad:
	mkdir -p $(HANDOFF_DIR)/bad
	! python3 $(PROJECT_ROOT)/scripts/pin_order.py $(PROJECT_ROOT)/tests/cases/pin_order_bad.def \
		--table $(HANDOFF_DIR)/bad/pins.csv > $(HANDOFF_DIR)/bad/pin_order.log
	test ! -e $(HANDOFF_DIR)/bad/pins.csv
	grep '^FAIL cmd_out_valid on the west edge, specified on the east' $(HANDOFF_DIR)/bad/pin_order.log
	grep '^FAIL reg_ack on the south edge, specified on the north' $(HANDOFF_DIR)/bad/pin_order.log
	grep '^FAIL rst_n is off every edge' $(HANDOFF_DIR)/bad/pin_order.log
	grep '^FAIL reg_req is not placed' $(HANDOFF_DIR)/bad/pin_order.log
	grep '^FAIL test_mode belongs to no interface' $(HANDOFF_DIR)/bad/pin_order.log
	grep '^FAIL no port matches rsp_out_\*' $(HANDOFF_DIR)/bad/pin_order.log
	grep '^FAIL cap_in_data\[1\] at 137.100 um is not past cap_in_data\[0\]' $(HANDOFF_DIR)/bad/pin_order.log
	! python3 $(PROJECT_ROOT)/scripts/pin_order.py /dev/null > $(HANDOFF_DIR)/bad/pin_order_empty.log
	grep '^FAIL unparsed' $(HANDOFF_DIR)/bad/pin_order_empty.log

# the view check must refuse a LEF with one pin renamed and one moved, and views given from
# fast to slow
HANDOFF_BAD_DIR = $(HANDOFF_DIR)/bad
HANDOFF_BAD_VIEWS = $(HANDOFF_DIR)/$(firstword $(HANDOFF_REVISIONS))

handoff-check-bad: $(HANDOFF_BAD_VIEWS)/check.log
	mkdir -p $(HANDOFF_BAD_DIR)
	sed -f $(PROJECT_ROOT)/tests/cases/handoff_lef_pin_moved.sed $(HANDOFF_BAD_VIEWS)/$(TOP).lef > $(HANDOFF_BAD_DIR)/$(TOP).lef
	! cmp -s $(HANDOFF_BAD_VIEWS)/$(TOP).lef $(HANDOFF_BAD_DIR)/$(TOP).lef
	! python3 $(PROJECT_ROOT)/scripts/check_views.py --def $(HANDOFF_BAD_VIEWS)/$(TOP).def --lef $(HANDOFF_BAD_DIR)/$(TOP).lef \
		--liberty $(foreach corner,fast typical slow,$(HANDOFF_BAD_VIEWS)/$(TOP)_$(corner).lib) \
		--clock $(HANDOFF_CLOCK) --output-arc $(HANDOFF_OUTPUT_ARC) --setup-arc $(HANDOFF_SETUP_ARC) > $(HANDOFF_BAD_DIR)/check.log
	grep '^FAIL LEF lacks the pin reg_ack$$' $(HANDOFF_BAD_DIR)/check.log
	grep '^FAIL LEF has the pin reg_ack_moved, which the DEF lacks' $(HANDOFF_BAD_DIR)/check.log
	grep '^FAIL pin cap_in_data\[0\] differs in shape between LEF and DEF' $(HANDOFF_BAD_DIR)/check.log
	grep '^FAIL clock_to_output_ps $(HANDOFF_OUTPUT_ARC) at slow .* is not above typical' $(HANDOFF_BAD_DIR)/check.log
	grep '^FAIL setup_ps $(HANDOFF_SETUP_ARC) at slow .* is not above typical' $(HANDOFF_BAD_DIR)/check.log
	grep '^VIEWS FAIL' $(HANDOFF_BAD_DIR)/check.log
