# Skatepark-CLS build

SHELL := /bin/bash
LEVELS := cls_lane cls_top
SIGNOFF_OUT := build/signoff

include tools/tools.mk
-include model/model.mk

.PHONY: all ci check-function check-layout place early equivalence check-floorplan
.PHONY: cases test-model clean

all: place

# Functional checks of each level: lock, design description and bench
check-function: $(LEVELS:%=function-%)

function-%:
	signoff run signoff/$*.toml --only lock,design,bench --out $(SIGNOFF_OUT)/function-$*

# Layout of both levels to placement, with the checks that hold it
place: $(LEVELS:%=place-%)
early: $(LEVELS:%=early-%)
equivalence: $(LEVELS:%=eqcheck-%)
check-floorplan: $(LEVELS:%=check-floorplan-%) check-floorplan-bad
check-layout: place early equivalence check-floorplan

# Regenerate the bench's cases from the reference model
cases:
	python3 model/cls_ref.py --out tests/cases

# Unit tests of the reference model
test-model:
	python3 -m unittest discover -s tests/model -v

# Test command of continuous integration
ci:
	$(MAKE) test-model
	$(MAKE) -j 2 check-function check-layout

clean:
	rm -rf build/cls_lane build/cls_top $(SIGNOFF_OUT)
