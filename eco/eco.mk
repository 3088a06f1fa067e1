# Revision 1 RTL from the base and the metal-only patches

RESPIN_OUT ?= build/respin
RESPIN_PATCHES ?= eco/fragment.patch eco/status_bit.patch
RESPIN_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') $(wildcard rtl/macros/*.sv)
RESPIN_LINT := verilator --lint-only -Wall -Wno-fatal --top-module cls_top

ifeq ($(strip $(RESPIN_OUT)),)
$(error RESPIN_OUT is empty)
endif

.PHONY: respin-rtl respin-lint respin-design

# Copy the base RTL twice and patch one copy. A hunk that does not apply
# exactly fails the target, and no reject file is left behind.
respin-rtl:
	rm -rf $(RESPIN_OUT)/rtl $(RESPIN_OUT)/base
	mkdir -p $(RESPIN_OUT)/base
	cp -r rtl $(RESPIN_OUT)/rtl
	cp -r rtl $(RESPIN_OUT)/base/rtl
	@for patch in $(RESPIN_PATCHES); do \
	    echo "respin-rtl: applying $$patch"; \
	    patch -p1 -d $(RESPIN_OUT) --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$patch || \
	        { echo "respin-rtl: $$patch does not apply"; exit 1; }; \
	done
	@echo "respin-rtl: patched RTL in $(RESPIN_OUT)/rtl"

# Lint the top with its lanes, patched and unpatched. The base has warnings
# of its own (scan ports that the layout stitches), so the target fails only
# on a warning that the patches add, compared without line numbers.
respin-lint: respin-rtl
	@for copy in $(RESPIN_OUT)/base $(RESPIN_OUT); do \
	    echo "respin-lint: linting $$copy/rtl"; \
	    (cd $$copy && $(RESPIN_LINT) $(RESPIN_RTL)) > $$copy/lint.log 2>&1 || \
	        { cat $$copy/lint.log; echo "respin-lint: $$copy/rtl does not compile"; exit 1; }; \
	    grep '^%Warning' $$copy/lint.log | sed 's/:[0-9]*:[0-9]*: / /' | LC_ALL=C sort -u > $$copy/lint.warnings; \
	done
	@LC_ALL=C comm -13 $(RESPIN_OUT)/base/lint.warnings $(RESPIN_OUT)/lint.warnings > $(RESPIN_OUT)/lint.new
	@echo "respin-lint: $$(wc -l < $(RESPIN_OUT)/base/lint.warnings) warnings in the base, $$(wc -l < $(RESPIN_OUT)/lint.new) added by the patches"
	@if [ -s $(RESPIN_OUT)/lint.new ]; then cat $(RESPIN_OUT)/lint.new; exit 1; fi
	@echo "respin-lint: the patched top and lanes compile with no new warning"

# Design descriptions of revision 1, made from the base's so that the two
# cannot drift apart. Sign-off reads them with the patched RTL beside them.
RESPIN_DESIGNS := $(RESPIN_OUT)/design.json $(RESPIN_OUT)/cls_lane.json

$(RESPIN_OUT)/design.json: design.json scripts/respin_design.py
	@mkdir -p $(@D)
	python3 scripts/respin_design.py --base $< --rtl $(RESPIN_OUT)/rtl --out $@

$(RESPIN_OUT)/cls_lane.json: designs/cls_lane.json scripts/respin_design.py
	@mkdir -p $(@D)
	python3 scripts/respin_design.py --base $< --rtl $(RESPIN_OUT)/rtl --out $@

respin-design: respin-rtl $(RESPIN_DESIGNS)
