# Scan shift simulation of the placed or routed netlists

SCAN_OUT ?= build/scan
SCAN_STAGE ?= 11_final
SCAN_THREADS := 4
SCAN_LANE := build/cls_lane/$(SCAN_STAGE).v
SCAN_LANE_CHAINS := build/cls_lane/scan_chains.txt
SCAN_TOP := build/cls_top/$(SCAN_STAGE).v
SCAN_TOP_CHAINS := build/cls_top/scan_chains.txt

# The netlist starts from X with the kit's cell models, without timing
SCAN_SIM := poppy sim -nospecify --timescale 1ns/1ps --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) --top scan_tb -f {files}
SCAN_RUN = python3 scripts/scan_flush.py --simulator '$(SCAN_SIM)'

.PHONY: scan scan-cls_lane scan-cls_top scan-bad scan-respin

scan: scan-cls_lane scan-cls_top scan-bad

scan-cls_lane:
	$(SCAN_RUN) --level cls_lane --netlist $(SCAN_LANE) --chains $(SCAN_LANE_CHAINS) --out $(SCAN_OUT)/cls_lane

# The lane netlist stands in every lane instance
scan-cls_top:
	$(SCAN_RUN) --level cls_top --netlist $(SCAN_TOP) --chains $(SCAN_TOP_CHAINS) \
	    --lane-netlist $(SCAN_LANE) --lane-chains $(SCAN_LANE_CHAINS) --out $(SCAN_OUT)/cls_top

# Revision 1's netlists, whose spare flops keep their places in the chains
scan-respin:
	$(MAKE) scan-cls_lane scan-cls_top SCAN_LANE=build/respin/cls_lane/12_respin.v \
	    SCAN_TOP=build/respin/cls_top/12_respin.v SCAN_OUT=$(SCAN_OUT)/respin

# The check must pass the lane as stitched, then fail on a cut chain, an
# inverted chain and a chain one flop shorter than its chain file says, all
# made from a copy of it
SCAN_BAD := $(SCAN_OUT)/bad
SCAN_BAD_CHAIN := 3
scan-bad:
	@rm -rf $(SCAN_BAD) && mkdir -p $(SCAN_BAD)
	python3 tests/cases/scan_bad.py --netlist $(SCAN_LANE) --chains $(SCAN_LANE_CHAINS) --chain $(SCAN_BAD_CHAIN) --out $(SCAN_BAD)
	set -o pipefail; $(SCAN_RUN) --level cls_lane --netlist $(SCAN_BAD)/good/6_placed.v --chains $(SCAN_BAD)/good/scan_chains.txt \
	    --out $(SCAN_BAD)/good/run 2>&1 | tee $(SCAN_BAD)/good.log
	@for case in cut inverted length; do \
	    echo "scan-bad: running the $$case chain"; \
	    if $(SCAN_RUN) --level cls_lane --netlist $(SCAN_BAD)/$$case/6_placed.v --chains $(SCAN_BAD)/$$case/scan_chains.txt \
	        --out $(SCAN_BAD)/$$case/run > $(SCAN_BAD)/$$case.log 2>&1; then \
	        cat $(SCAN_BAD)/$$case.log; echo "scan-bad: the $$case chain passed"; exit 1; \
	    fi; \
	    cat $(SCAN_BAD)/$$case.log; \
	done
	@grep -q "^ *$(SCAN_BAD_CHAIN) clk .*FAIL .*unknown" $(SCAN_BAD)/cut.log || { echo "scan-bad: chain $(SCAN_BAD_CHAIN) did not fail on X"; exit 1; }
	@grep -q "^ *$(SCAN_BAD_CHAIN) clk .*FAIL  inverted" $(SCAN_BAD)/inverted.log || { echo "scan-bad: chain $(SCAN_BAD_CHAIN) was not seen inverted"; exit 1; }
	@grep -q "^ *$(SCAN_BAD_CHAIN) clk .*FAIL  wrong length" $(SCAN_BAD)/length.log || { echo "scan-bad: chain $(SCAN_BAD_CHAIN) was not seen short"; exit 1; }
	@echo "scan-bad: the cut, inverted and short chains fail the check, as they should"
