# Synthesis, layout, abstract, equivalence and early check targets
#
# Include from the repository's root. Thread counts are pinned so that runs
# repeat exactly, and two layout runs of four threads fit the machine's share.

TOOLS_SYNTH_THREADS := 8
TOOLS_PNR_THREADS := 4
TOOLS_EQ_THREADS := 4
TOOLS_RTL := $(wildcard rtl/*.sv)
TOOLS_FLOW := flow/common.tcl tools/hooks/constraints.tcl
TOOLS_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
TOOLS_RUN := set -o pipefail;

# Keep every stage's database, since a stage restarts from the one before
.SECONDARY:

# Run one layout stage of a level
define tools_stage
	$(TOOLS_RUN) DESIGN_NAME=$(2) NUM_CORES=$(TOOLS_PNR_THREADS) laypnr -exit flow/$(1).tcl 2>&1 | tee build/$(2)/$(1).log
endef

# Pattern targets (equivalence-LEVEL, early-LEVEL, check-floorplan-LEVEL) stay off
# .PHONY, since make applies no pattern rule to a phony target
.PHONY: synth-cls_lane synth-cls_top place-cls_lane place-cls_top route-cls_lane route-cls_top abstract-cls_lane check-floorplan-bad

# Synthesis at the slow corner
build/%/synth.v: $(TOOLS_RTL) constraints/%.sdc tools/synth.tcl
	@mkdir -p $(@D)
	$(TOOLS_RUN) gatesyn tools/synth.tcl $* $(@D) $(TOOLS_SYNTH_THREADS) 2>&1 | tee $(@D)/synth.log

build/cls_top/synth.v: build/cls_lane/cls_lane_slow.lib

# The top's base, synthesized by the same script in a folder whose rtl is a
# copy without the ring stop's register map decode
build/cls_top/base/synth.v: $(TOOLS_RTL) eco/ring_decode.patch constraints/cls_top.sdc tools/synth.tcl build/cls_lane/cls_lane_slow.lib
	rm -rf $(@D)/synth_run
	mkdir -p $(@D)/synth_run/build/cls_lane
	ln -s $(CURDIR)/constraints $(CURDIR)/tools $(@D)/synth_run/
	cp -r rtl $(@D)/synth_run/rtl
	patch -R -p1 -d $(@D)/synth_run --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- < eco/ring_decode.patch
	cp build/cls_lane/cls_lane_slow.lib $(@D)/synth_run/build/cls_lane/
	cd $(@D)/synth_run && $(TOOLS_RUN) gatesyn tools/synth.tcl cls_top $$(realpath ..) $(TOOLS_SYNTH_THREADS) 2>&1 | tee ../synth.log

# The decode's cells for the top's decode stage, at the slow corner, with the
# cells that synthesis bars
TOOLS_SS_LIBS = $(foreach flavor,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(TOOLS_LIBS)/asap7sc7p5t_$(group)_$(flavor)_SS_nldm_*.lib*)))
build/cls_top/decode/decode.v: eco/ring_decode.sv rtl/cls_pkg.sv
	@mkdir -p $(@D)
	$(TOOLS_RUN) gatesyn --top cls_ring_decode $(foreach lib,$(TOOLS_SS_LIBS),--lib $(lib)) --threads $(TOOLS_SYNTH_THREADS) --same-polarity \
	    $(foreach cells,DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF* *x1p*_ASAP7* *xp*_ASAP7*,--dont-use '$(cells)') \
	    -o $@ rtl/cls_pkg.sv eco/ring_decode.sv 2>&1 | tee $(@D)/synth.log

synth-cls_lane: build/cls_lane/synth.v
synth-cls_top: build/cls_top/synth.v

# Layout stages, each from the database of the one before
build/%/1_floorplan.odb: build/%/synth.v flow/floorplan.tcl flow/%.tcl $(TOOLS_FLOW)
	$(call tools_stage,floorplan,$*)

build/%/2_pdn.odb: build/%/1_floorplan.odb flow/pdn.tcl
	$(call tools_stage,pdn,$*)

build/%/3_scan.odb: build/%/2_pdn.odb flow/scan_swap.tcl
	$(call tools_stage,scan_swap,$*)

build/%/4_global.odb: build/%/3_scan.odb flow/place.tcl
	$(call tools_stage,place,$*)

build/%/5_spares.odb: build/%/4_global.odb flow/spares.tcl
	$(call tools_stage,spares,$*)

build/%/5_stitch.odb: build/%/5_spares.odb flow/scan_stitch.tcl
	$(call tools_stage,scan_stitch,$*)

build/%/6_placed.odb: build/%/5_stitch.odb flow/repair.tcl
	$(call tools_stage,repair,$*)

build/%/7_cts.odb: build/%/6_placed.odb flow/cts.tcl flow/clock_feed.tcl tools/hooks/cts_skew.tcl
	$(call tools_stage,cts,$*)

build/%/8_grt.odb: build/%/7_cts.odb flow/global_route.tcl
	$(call tools_stage,global_route,$*)

build/%/9_route.odb: build/%/8_grt.odb flow/detail_route.tcl
	$(call tools_stage,detail_route,$*)

build/%/10_eco.odb: build/%/9_route.odb flow/eco.tcl flow/eco_edits.tcl flow/flavor_swap.tcl tools/hooks/eco.tcl
	$(call tools_stage,eco,$*)

build/%/11_final.odb build/%/11_final.gds &: build/%/10_eco.odb flow/final.tcl flow/flavor_swap.tcl tools/hooks/final.tcl
	$(call tools_stage,final,$*)

route-cls_lane: build/cls_lane/11_final.odb
route-cls_top: build/cls_top/11_final.odb

# The RTL's own synthesis comes first too, since sign-off and the equivalence
# check compare the layout against it
build/cls_top/1_floorplan.odb: build/cls_top/base/synth.v flow/floorplan.tcl flow/cls_top.tcl $(TOOLS_FLOW) build/cls_lane/cls_lane.lef build/cls_lane/cls_lane_slow.lib \
    | build/cls_top/synth.v
	$(call tools_stage,floorplan,cls_top)

build/cls_top/10_decode.odb: build/cls_top/10_eco.odb build/cls_top/decode/decode.v flow/decode_eco.tcl flow/eco_edits.tcl
	$(call tools_stage,decode_eco,cls_top)

build/cls_top/10_ports.odb: build/cls_top/10_decode.odb flow/ready_ports.tcl flow/eco_edits.tcl flow/cls_top.tcl
	$(call tools_stage,ready_ports,cls_top)

build/cls_top/11_final.odb: build/cls_top/10_ports.odb
build/cls_top/7_cts.odb: build/cls_lane/cls_lane_fast.lib build/cls_lane/cls_lane_typical.lib

place-cls_lane: build/cls_lane/6_placed.odb
place-cls_top: build/cls_top/6_placed.odb

# The lane's abstract, one corner a session
build/cls_lane/cls_lane_slow.lib build/cls_lane/cls_lane.lef &: build/cls_lane/11_final.odb flow/abstract.tcl
	$(TOOLS_RUN) DESIGN_NAME=cls_lane NUM_CORES=$(TOOLS_PNR_THREADS) CORNER=slow laypnr -exit flow/abstract.tcl 2>&1 | tee build/cls_lane/abstract_slow.log

build/cls_lane/cls_lane_fast.lib: build/cls_lane/11_final.odb flow/abstract.tcl
	$(TOOLS_RUN) DESIGN_NAME=cls_lane NUM_CORES=$(TOOLS_PNR_THREADS) CORNER=fast laypnr -exit flow/abstract.tcl 2>&1 | tee build/cls_lane/abstract_fast.log

build/cls_lane/cls_lane_typical.lib: build/cls_lane/11_final.odb flow/abstract.tcl
	$(TOOLS_RUN) DESIGN_NAME=cls_lane NUM_CORES=$(TOOLS_PNR_THREADS) CORNER=typical laypnr -exit flow/abstract.tcl 2>&1 | tee build/cls_lane/abstract_typical.log

abstract-cls_lane: build/cls_lane/cls_lane.lef build/cls_lane/cls_lane_slow.lib build/cls_lane/cls_lane_typical.lib build/cls_lane/cls_lane_fast.lib

# Equivalence of the placed netlist with the RTL. The checker refuses links
# and inputs in its own folder, so it runs in the real folder with its
# inputs one level below.
TOOLS_COMMA := ,
TOOLS_EMPTY :=
TOOLS_SPACE := $(TOOLS_EMPTY) $(TOOLS_EMPTY)
TOOLS_EQ_LIBS = $(foreach flavor,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(TOOLS_LIBS)/asap7sc7p5t_$(group)_$(flavor)_SS_nldm_*.lib*)))
TOOLS_EQ_MACROS_cls_lane = $(TOOLS_LIBS)/fakeram7_64x256.lib
TOOLS_EQ_MACROS_cls_top = $(TOOLS_LIBS)/fakeram_256x128.lib $(TOOLS_LIBS)/fakeram_256x64.lib
TOOLS_EQ_BOXES_cls_top = --blackbox cls_lane --lib build/cls_lane/cls_lane_slow.lib
TOOLS_EQ_VIEWS_cls_top = in/cls_lane_slow.lib
TOOLS_EQ_LIST = $(subst $(TOOLS_SPACE),$(TOOLS_COMMA) ,$(strip $(foreach lib,$(TOOLS_EQ_LIBS) $(TOOLS_EQ_MACROS_$*) $(TOOLS_EQ_VIEWS_$*),'$(lib)')))

equivalence-%: build/%/11_final.odb build/%/synth.v tools/eqcheck/%.yaml
	rm -rf build/$*/eqcheck
	mkdir -p build/$*/eqcheck/in
	$(TOOLS_RUN) gatesyn ref --top $* $(foreach lib,$(TOOLS_EQ_LIBS) $(TOOLS_EQ_MACROS_$*),--lib $(lib)) $(TOOLS_EQ_BOXES_$*) \
	    --remove-port scan_out -o build/$*/eqcheck/in/ref.v --findings build/$*/eqcheck/in/ref.findings rtl/cls_pkg.sv rtl/$*.sv -y rtl 2>&1 | tee build/$*/eqcheck/ref.log
	cp build/$*/11_final_logic.v build/$*/eqcheck/in/net.v
	cp -r build/$*/hints build/$*/eqcheck/in/hints
	$(if $(TOOLS_EQ_VIEWS_$*),cp build/cls_lane/cls_lane_slow.lib build/$*/eqcheck/in/)
	sed -e "s|@LIBRARIES@|$(TOOLS_EQ_LIST)|" -e "s|@THREADS@|$(TOOLS_EQ_THREADS)|" tools/eqcheck/$*.yaml > build/$*/eqcheck/job.yaml
	cd $$(realpath build/$*/eqcheck) && $(TOOLS_RUN) eqcheck --config job.yaml 2>&1 | tee run.log

# Constraints and taps of a placed level before routing
early-%: build/%/6_placed.odb
	signoff run signoff/$*.toml --early build/$*/6_placed.def --out build/signoff/early-$*

# The top's early check times the lane at every corner
early-cls_top: build/cls_lane/cls_lane_typical.lib build/cls_lane/cls_lane_fast.lib

# The placed layout and the flow's settings against the floorplan and scan targets
check-floorplan-%: build/%/6_placed.odb
	python3 scripts/check_floorplan.py --level $* --def build/$*/6_placed.def --settings flow/$*.tcl

# The check must fail on a lane whose memory is turned the wrong way
check-floorplan-bad:
	@mkdir -p build
	@if python3 scripts/check_floorplan.py --level cls_lane --def tests/cases/floorplan_bad.def \
	    --settings flow/cls_lane.tcl > build/check_floorplan_bad.log; then \
	    cat build/check_floorplan_bad.log; echo "check-floorplan-bad: the bad case passed"; exit 1; \
	fi
	@cat build/check_floorplan_bad.log
	@grep -q "^FAIL orientation" build/check_floorplan_bad.log
	@echo "check-floorplan-bad: the turned memory fails the check, as it should"

# Reports on a placed level: timing reserves for the metal-only change,
# bus hops of the band and a congestion estimate by global routing
.PHONY: reserves-cls_lane reserves-cls_top hops-cls_top congestion-cls_top
reserves-cls_lane: build/cls_lane/6_placed.odb flow/report_reserves.tcl
	$(call tools_stage,report_reserves,cls_lane)

reserves-cls_top: build/cls_top/6_placed.odb flow/report_reserves.tcl
	$(call tools_stage,report_reserves,cls_top)

hops-cls_top: build/cls_top/6_placed.odb flow/report_hops.tcl
	$(call tools_stage,report_hops,cls_top)

congestion-cls_top: build/cls_top/6_placed.odb flow/congestion.tcl
	$(call tools_stage,congestion,cls_top)

# Flat timing across the levels, the four-state reset simulation and the scan flush
include tools/flat.mk
include tools/xprop.mk
include tools/scan.mk
include tools/respin.mk
include tools/respin_eco.mk
