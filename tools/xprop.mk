# Four-state reset simulation of the top

XPROP_OUT := build/xprop
XPROP_SEED := 1
XPROP_THREADS := 2
XPROP_DESIGN := design.json
XPROP_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(XPROP_DESIGN)"))["files"]))')
XPROP_FILES = $(XPROP_RTL) $(wildcard rtl/macros/*.sv) tb/xprop/cls_xprop_tb.sv
XPROP_SIM = poppy sim --timescale 1ps/100fs --threads $(XPROP_THREADS) --build-threads $(XPROP_THREADS) --top cls_xprop_tb --seed $(XPROP_SEED)

.PHONY: xprop-cls_top xprop-bad xprop-respin

# Run the bench from power-up and require its closing PASS line
xprop-cls_top:
	@mkdir -p $(XPROP_OUT)
	$(TOOLS_RUN) $(XPROP_SIM) $(XPROP_FILES) 2>&1 | tee $(XPROP_OUT)/cls_top.log
	@grep -q "^xprop: PASS" $(XPROP_OUT)/cls_top.log

# Revision 1, from the patched RTL that its design description names
xprop-respin: respin-design
	$(MAKE) xprop-cls_top XPROP_DESIGN=build/respin/design.json XPROP_OUT=build/xprop/respin

# Run the bench with a reset that is too short, and pass only if it fails on an unknown output
define xprop_bad_case
	@echo "xprop-bad: resets low for $(2) ps"
	@if $(XPROP_SIM) -D XPROP_RESET_PS=$(2) $(XPROP_FILES) > $(XPROP_OUT)/bad_$(1).log 2>&1; then \
	    cat $(XPROP_OUT)/bad_$(1).log; echo "xprop-bad: the bench passed with resets low for $(2) ps"; exit 1; \
	fi
	@grep "is unknown at" $(XPROP_OUT)/bad_$(1).log | head -3
	@grep -q "is unknown at" $(XPROP_OUT)/bad_$(1).log || { echo "xprop-bad: the bench failed, but on no unknown output"; exit 1; }
endef

# Skip the reset, then release it before the first ring_clk edge, which comes
# 2 ns after power-up at the earliest
xprop-bad:
	@mkdir -p $(XPROP_OUT)
	$(call xprop_bad_case,none,0)
	$(call xprop_bad_case,early,1500)
	@echo "xprop-bad: the bench fails on both, as it should"
