MODEL_DIR ?= model
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS ?= -O2 -mcx16

.PHONY: model model-variants model-tools

model_name = $(word 1,$(subst =, ,$(1)))
model_value = $(word 2,$(subst =, ,$(1)))

# $(1) run, $(2) model, $(3) constants as NAME=VALUE, $(4) threads
define model_build
	@mkdir -p $(MODEL_BUILD)
	@sed -e '' $(foreach s,$(3),-e 's/^  $(call model_name,$(s)): [0-9]*;/  $(call model_name,$(s)): $(call model_value,$(s));/') $(MODEL_DIR)/$(2).m > $(MODEL_BUILD)/$(1).m
	@$(foreach s,$(3),grep -q '^  $(call model_name,$(s)): $(call model_value,$(s));' $(MODEL_BUILD)/$(1).m &&) true
	@$(RUMUR) --quiet --threads $(4) --deadlock-detection stuck --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	@$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
endef

# the verifier exits non-zero on an error, an unreached cover or a failed liveness property
define model_pass
	$(call model_build,$(1),$(2),$(3),$(MODEL_THREADS))
	@timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || { tail -60 $(MODEL_BUILD)/$(1).log; echo "model $(1) failed, see $(MODEL_BUILD)/$(1).log"; exit 1; }
	@echo "model $(1): $$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $(MODEL_BUILD)/$(1).log)"
endef

# a variant must end in the counterexample named, not in a timeout or another error
define model_fail
	$(call model_build,$(1),$(2),$(3),$(4))
	@if timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; then echo "variant $(1) found no counterexample"; exit 1; fi
	@grep -q '$(5)' $(MODEL_BUILD)/$(1).log || { tail -30 $(MODEL_BUILD)/$(1).log; echo "variant $(1) did not end in: $(5)"; exit 1; }
	@echo "variant $(1): $(5), $$(grep -c '^Rule' $(MODEL_BUILD)/$(1).log) steps"
endef

model-tools:
	@command -v $(RUMUR) > /dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	@command -v $(MODEL_CC) > /dev/null || { echo "$(MODEL_CC) not found"; exit 1; }

model: model-tools
	$(call model_pass,messages,messages,)
	$(call model_pass,pipeline,pipeline,)
	$(call model_pass,pipeline_other_reads,pipeline,OTHER_READS=4)

model-variants: model-tools
	$(call model_fail,messages_early_response,messages,VARIANT=1,1,entry still in flight after its response left)
	$(call model_fail,messages_late_repeat,messages,VARIANT=2,1,completion taken for another command)
	$(call model_fail,messages_early_done,messages,VARIANT=3,1,replay of an entry without a record)
	$(call model_fail,messages_any_signature,messages,VARIANT=4,1,replay returns another command)
	$(call model_fail,pipeline_late_commit,pipeline,VARIANT=1,1,staging slot overwritten)
	$(call model_fail,pipeline_no_cancel,pipeline,VARIANT=2,1,sweeper frees an entry in flight)
	$(call model_fail,pipeline_late_record,pipeline,VARIANT=3,1,replay of an entry without a record)
	$(call model_fail,pipeline_no_merge,pipeline,VARIANT=4,1,tag sent again while the backend holds it)
	$(call model_fail,pipeline_early_response,pipeline,VARIANT=5 OTHER_READS=4 CIDS=2,$(MODEL_THREADS),entry still in flight after its response left)
	$(call model_fail,pipeline_late_repeat,pipeline,VARIANT=6,1,completion taken for another command)
	$(call model_fail,pipeline_no_done_cancel,pipeline,VARIANT=7 OTHER_READS=2 CIDS=2,1,done write to an entry that changed)
	$(call model_fail,pipeline_forward_allocated,pipeline,VARIANT=8 OTHER_READS=2 CIDS=2,1,replay returns another command)
