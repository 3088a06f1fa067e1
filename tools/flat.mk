# Flat timing targets

FLAT_MODES := func shift
FLAT_CORNERS := slow fast
FLAT_OUT ?= build/flat
FLAT_LANE ?= build/signoff/cls_lane
FLAT_TOP ?= build/signoff/cls_top
FLAT_SOURCE ?= build
FLAT_RUN = NUM_CORES=$(TOOLS_PNR_THREADS) laypnr -exit flow/flat_timing.tcl

.PHONY: flat flat-placed flat-bad

# Run one session for each mode and corner, because a session with several
# corners mixes their clock latencies. Every session runs before the target
# fails, and the summary gathers them.
define flat_sessions
	@mkdir -p $(1)
	@status=0; \
	for mode in $(FLAT_MODES); do \
	    for corner in $(FLAT_CORNERS); do \
	        echo "flat: timing $$mode at $$corner"; \
	        SIGNOFF_MODE=$$mode CORNER=$$corner FLAT_OUT=$(1) $(2) $(FLAT_RUN) > $(1)/$${mode}_$$corner.log 2>&1 || status=1; \
	        grep "^flat:" $(1)/$${mode}_$$corner.log; \
	    done; \
	done; \
	if [ -f $(1)/summary.txt ]; then cat $(1)/summary.txt; fi; \
	exit $$status
endef

# Time the final layouts of a whole sign-off run of both levels
flat:
	$(call flat_sessions,$(FLAT_OUT)/final,FLAT_LANE=$(FLAT_LANE) FLAT_TOP=$(FLAT_TOP))

# Time the placed layouts, with parasitics estimated from placement. The
# layouts are copied first, since a layout run rewrites them.
flat-placed:
	@for level in cls_lane cls_top; do \
	    mkdir -p $(FLAT_OUT)/placed/$$level/layout; \
	    cp $(FLAT_SOURCE)/$$level/6_placed.v $(FLAT_OUT)/placed/$$level/layout/final.v; \
	    cp $(FLAT_SOURCE)/$$level/6_placed.def $(FLAT_OUT)/placed/$$level/layout/final.def; \
	done
	$(call flat_sessions,$(FLAT_OUT)/placed/timing,FLAT_ESTIMATE=1 FLAT_LANE=$(FLAT_OUT)/placed/cls_lane FLAT_TOP=$(FLAT_OUT)/placed/cls_top)

# The check must fail on a lane SPEF that misses a net, and on a setup miss
# that the pending list does not hold
flat-bad:
	@mkdir -p $(FLAT_OUT)
	@if SIGNOFF_MODE=func CORNER=slow FLAT_OUT=$(FLAT_OUT)/bad FLAT_LANE=tests/cases/flat_bad/cls_lane \
	    FLAT_TOP=tests/cases/flat_bad/cls_top FLAT_SDC=tests/cases/flat_bad/cls_top.sdc \
	    FLAT_PENDING=tests/cases/flat_bad/pending $(FLAT_RUN) > $(FLAT_OUT)/bad.log 2>&1; then \
	    grep "^flat:" $(FLAT_OUT)/bad.log; echo "flat-bad: the bad case passed"; exit 1; \
	fi
	@grep "^flat:" $(FLAT_OUT)/bad.log
	@grep -q "^flat: FAIL 4 loaded nets and 0 partial nets have no parasitics" $(FLAT_OUT)/bad.log || \
	    { echo "flat-bad: the missing net went unreported"; exit 1; }
	@grep -q "^flat: FAIL setup slack -[0-9.]* ps in func_slow, and flat_setup_func_slow is not in" $(FLAT_OUT)/bad.log || \
	    { echo "flat-bad: the setup miss went unreported"; exit 1; }
	@echo "flat-bad: the missing net and the unlisted setup miss fail the check, as they should"
