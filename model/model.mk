# Protocol and rate models

MODEL_SOURCE := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_CC ?= cc
MODEL_CFLAGS ?= -O2 -mcx16

MODEL_CHECKERS := lane_bank counter
MODEL_FAULTS := credits taken order bitmap forward forward_update

.PHONY: model model-check model-faults model-rate

model: model-check model-faults model-rate

model-check: $(MODEL_CHECKERS:%=$(MODEL_BUILD)/%.log)

model-faults: $(MODEL_FAULTS:%=$(MODEL_BUILD)/fault_%.log)

model-rate: | $(MODEL_BUILD)
	@echo "model: rate model self-test"
	python3 $(MODEL_SOURCE)/network_rate.py --check
	@echo "model: rate model"
	python3 $(MODEL_SOURCE)/network_rate.py > $(MODEL_BUILD)/network_rate.log; \
	status=$$?; cat $(MODEL_BUILD)/network_rate.log; exit $$status

$(MODEL_BUILD):
	mkdir -p $@

# Build and run one checker, which must finish without an error
$(MODEL_BUILD)/%.log: $(MODEL_SOURCE)/murphi/%.m $(MODEL_SOURCE)/model.mk | $(MODEL_BUILD)
	@command -v rumur > /dev/null || { echo "model: rumur is not installed"; exit 1; }
	@echo "model: checking $*"
	rumur --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$*.c $<
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $@.run 2>&1 || { tail -n 60 $@.run; exit 1; }
	grep -q "No error found" $@.run || { tail -n 60 $@.run; exit 1; }
	@grep -A2 "State Space Explored" $@.run | tail -n 1
	mv $@.run $@

# Seed one fault into a copy of a model, which must then give a counterexample
$(MODEL_BUILD)/fault_%.log: $(MODEL_BUILD)/fault_%.m
	@echo "model: seeded fault $*"
	rumur --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/fault_$*.c $<
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/fault_$* $(MODEL_BUILD)/fault_$*.c -lpthread
	if timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/fault_$* > $@.run 2>&1; then \
	  echo "model: fault $* was not caught"; exit 1; fi
	grep -q "error trace" $@.run || { tail -n 20 $@.run; exit 1; }
	@grep -A2 "error trace for" $@.run | tail -n 1
	mv $@.run $@

# Each edit must change the model, or the fault check would pass vacuously
define model_fault
$(MODEL_BUILD)/fault_$(1).m: $(MODEL_SOURCE)/murphi/$(2).m $(MODEL_SOURCE)/model.mk | $(MODEL_BUILD)
	perl -0pe '$(3)' $$< > $$@
	! cmp -s $$< $$@
endef

$(eval $(call model_fault,credits,lane_bank,s/START_CREDITS: ENTRIES;/START_CREDITS: ENTRIES + 1;/))
$(eval $(call model_fault,taken,lane_bank,s/ & !bank\[b\]\.taken &/ &/))
$(eval $(call model_fault,order,lane_bank,s/ &\n    t = lane\[l\]\.head\n/\n/))
$(eval $(call model_fault,bitmap,lane_bank,s/elsif !\(lane\[l\]\.rob\[r\.tag\]\.done\[0\] & lane\[l\]\.rob\[r\.tag\]\.expect\[0\]\) then/elsif true then/))
$(eval $(call model_fault,forward,counter,s/if op_a\.valid & op_b\.row = op_a\.row then/if false then/))
$(eval $(call model_fault,forward_update,counter,s/if op_a\.valid & op_b\.row = op_a\.row then/if op_a.valid & op_a.kind = UPDATE & op_b.row = op_a.row then/))
