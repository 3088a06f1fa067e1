# Revision 1 from the base's routed levels: metal-only stages, the lane's
# views, synthesis of the patched RTL and equivalence

RESPIN_DIR := build/respin
RESPIN_SYNTH_THREADS := 4
RESPIN_FLOW := flow/respin_common.tcl flow/common.tcl tools/hooks/constraints.tcl
RESPIN_PATCH_FILES := eco/fragment.patch eco/status_bit.patch

.PHONY: respin-cls_lane respin-cls_top respin-views-cls_lane

# Check that a base file exists. The targets never ask make for a base
# database, so that they cannot start a layout run of the base.
define respin_need
	@test -f $(1) || { echo "respin: $(1) is missing, build the base first (make route-$(2))"; exit 1; }
endef

define respin_need_rtl
	@test -f $(RESPIN_DIR)/rtl/cls_top.sv || { echo "respin: $(RESPIN_DIR)/rtl is missing, make respin-rtl first"; exit 1; }
endef

# Metal-only stages
build/respin/cls_lane/12_respin.odb: flow/respin_lane.tcl $(RESPIN_FLOW)
	$(call respin_need,build/cls_lane/11_final.odb,cls_lane)
	@mkdir -p $(@D)
	$(TOOLS_RUN) DESIGN_NAME=cls_lane NUM_CORES=$(TOOLS_PNR_THREADS) laypnr -exit flow/respin_lane.tcl 2>&1 | tee $(@D)/respin.log

build/respin/cls_top/12_respin.odb: flow/respin_top.tcl $(RESPIN_FLOW) build/respin/cls_lane/12_respin.odb \
    build/respin/cls_lane/cls_lane.lef build/respin/cls_lane/cls_lane_slow.lib
	$(call respin_need,build/cls_top/11_final.odb,cls_top)
	@mkdir -p $(@D)
	$(TOOLS_RUN) DESIGN_NAME=cls_top NUM_CORES=$(TOOLS_PNR_THREADS) laypnr -exit flow/respin_top.tcl 2>&1 | tee $(@D)/respin.log

respin-cls_lane: build/respin/cls_lane/12_respin.odb
respin-cls_top: build/respin/cls_top/12_respin.odb

# The lane's views, one corner a session. The abstract script reads and
# writes build/cls_lane, so it runs unchanged in a folder of its own whose
# build/cls_lane holds the respin's database and extraction.
RESPIN_VIEWS_RUN := $(RESPIN_DIR)/cls_lane/views

define respin_view
	rm -rf $(RESPIN_VIEWS_RUN)/$(1)
	mkdir -p $(RESPIN_VIEWS_RUN)/$(1)/build/cls_lane
	ln -s $(CURDIR)/flow $(CURDIR)/constraints $(CURDIR)/tools $(RESPIN_VIEWS_RUN)/$(1)/
	ln -s $$(realpath $(RESPIN_DIR)/cls_lane)/12_respin.odb $(RESPIN_VIEWS_RUN)/$(1)/build/cls_lane/11_final.odb
	ln -s $$(realpath $(RESPIN_DIR)/cls_lane)/12_respin.spef $(RESPIN_VIEWS_RUN)/$(1)/build/cls_lane/11_final.spef
	cd $(RESPIN_VIEWS_RUN)/$(1) && $(TOOLS_RUN) DESIGN_NAME=cls_lane NUM_CORES=$(TOOLS_PNR_THREADS) CORNER=$(1) \
	    laypnr -exit flow/abstract.tcl 2>&1 | tee $(CURDIR)/$(RESPIN_DIR)/cls_lane/abstract_$(1).log
	cp $(RESPIN_VIEWS_RUN)/$(1)/build/cls_lane/cls_lane_$(1).lib $(RESPIN_DIR)/cls_lane/
endef

build/respin/cls_lane/cls_lane_slow.lib build/respin/cls_lane/cls_lane.lef &: build/respin/cls_lane/12_respin.odb flow/abstract.tcl
	$(call respin_view,slow)
	cp $(RESPIN_VIEWS_RUN)/slow/build/cls_lane/cls_lane.lef $(RESPIN_DIR)/cls_lane/

build/respin/cls_lane/cls_lane_typical.lib: build/respin/cls_lane/12_respin.odb flow/abstract.tcl
	$(call respin_view,typical)

build/respin/cls_lane/cls_lane_fast.lib: build/respin/cls_lane/12_respin.odb flow/abstract.tcl
	$(call respin_view,fast)

respin-views-cls_lane: build/respin/cls_lane/cls_lane.lef build/respin/cls_lane/cls_lane_slow.lib \
    build/respin/cls_lane/cls_lane_typical.lib build/respin/cls_lane/cls_lane_fast.lib

# Synthesis of the patched RTL at the slow corner, by the base's script in a
# folder whose rtl is the patched copy. The top reads the respin lane's view.
define respin_synth
	$(respin_need_rtl)
	rm -rf $(@D)/synth_run
	mkdir -p $(@D)/synth_run/build/cls_lane
	ln -s $(CURDIR)/constraints $(CURDIR)/tools $(@D)/synth_run/
	cp -r $(RESPIN_DIR)/rtl $(@D)/synth_run/rtl
	$(if $(filter cls_top,$(1)),cp $(RESPIN_DIR)/cls_lane/cls_lane_slow.lib $(@D)/synth_run/build/cls_lane/)
	cd $(@D)/synth_run && $(TOOLS_RUN) gatesyn tools/synth.tcl $(1) $$(realpath ..) $(RESPIN_SYNTH_THREADS) 2>&1 | tee ../synth.log
endef

build/respin/cls_lane/synth.v: $(RESPIN_PATCH_FILES) tools/synth.tcl constraints/cls_lane.sdc
	@mkdir -p $(@D)
	$(call respin_synth,cls_lane)

build/respin/cls_top/synth.v: $(RESPIN_PATCH_FILES) tools/synth.tcl constraints/cls_top.sdc build/respin/cls_lane/cls_lane_slow.lib
	@mkdir -p $(@D)
	$(call respin_synth,cls_top)

.PHONY: synth-respin-cls_lane synth-respin-cls_top
synth-respin-cls_lane: build/respin/cls_lane/synth.v
synth-respin-cls_top: build/respin/cls_top/synth.v

# Equivalence of the respin with the patched RTL, in two proofs. The patched
# RTL is proved against its own synthesis, as for the base, and that synthesis
# against the respin's logic netlist, gate to gate. The used spare flops carry
# names of their own, so the second proof pairs them with the synthesis'
# registers by a name map made from the respin report.
RESPIN_EQ_BOXES_cls_top = --blackbox cls_lane --lib $(RESPIN_DIR)/cls_lane/cls_lane_slow.lib
RESPIN_EQ = $(RESPIN_DIR)/$*/eqcheck

# Drop the scan outputs from a netlist, as the reference lacks them
define respin_no_scan_out
	sed -e '1,/);/s/, scan_out);/);/' -e 's/^\( *\)output \(.*\)scan_out;/\1wire \2scan_out;/' $(1) > $(2)
endef

# Turn the name map into pairings of the netlist's flops (B) with the
# synthesis' registers (A), inverted where a flop holds the complement
define respin_pairs
	awk -F '\t' '{ print "word c" NR " = B:@q:" $$1; print "word r" NR " = A:@q:" $$2; \
	    print "map c" NR " = " ($$3 == "inverted" ? "~" : "") "r" NR }' $(1) > $(2)
endef

equivalence-respin-%: build/respin/%/synth.v tools/eqcheck/respin_%.yaml tools/eqcheck/respin_net_%.yaml scripts/respin_names.py
	$(respin_need_rtl)
	@test -f $(RESPIN_DIR)/$*/12_respin_logic.v || { echo "respin: $(RESPIN_DIR)/$*/12_respin_logic.v is missing, make respin-$* first"; exit 1; }
	rm -rf $(RESPIN_EQ)
	mkdir -p $(RESPIN_EQ)/rtl/in $(RESPIN_EQ)/net/in

# Prove the synthesis against the patched RTL
	$(TOOLS_RUN) gatesyn ref --top $* $(foreach lib,$(TOOLS_EQ_LIBS) $(TOOLS_EQ_MACROS_$*),--lib $(lib)) $(RESPIN_EQ_BOXES_$*) \
	    --remove-port scan_out -o $(RESPIN_EQ)/rtl/in/ref.v --findings $(RESPIN_EQ)/rtl/in/ref.findings \
	    $(RESPIN_DIR)/rtl/cls_pkg.sv $(RESPIN_DIR)/rtl/$*.sv -y $(RESPIN_DIR)/rtl 2>&1 | tee $(RESPIN_EQ)/rtl/ref.log
	$(call respin_no_scan_out,$(RESPIN_DIR)/$*/synth.v,$(RESPIN_EQ)/rtl/in/net.v)
	cp -r $(RESPIN_DIR)/$*/hints $(RESPIN_EQ)/rtl/in/hints
	$(if $(TOOLS_EQ_VIEWS_$*),cp $(RESPIN_DIR)/cls_lane/cls_lane_slow.lib $(RESPIN_EQ)/rtl/in/)
	sed -e "s|@LIBRARIES@|$(TOOLS_EQ_LIST)|" -e "s|@THREADS@|$(TOOLS_EQ_THREADS)|" tools/eqcheck/respin_$*.yaml > $(RESPIN_EQ)/rtl/job.yaml
	cd $$(realpath $(RESPIN_EQ)/rtl) && $(TOOLS_RUN) eqcheck --config job.yaml 2>&1 | tee run.log

# Prove the respin's logic netlist against the synthesis
	python3 scripts/respin_names.py $(RESPIN_DIR)/$*/12_respin_report.txt $(RESPIN_DIR)/$*/12_respin_logic.v $(RESPIN_EQ)/net/names.tsv
	$(call respin_pairs,$(RESPIN_EQ)/net/names.tsv,$(RESPIN_EQ)/net/in/names.lec)
	cp $(RESPIN_EQ)/rtl/in/net.v $(RESPIN_EQ)/net/in/synth.v
	cp $(RESPIN_DIR)/$*/12_respin_logic.v $(RESPIN_EQ)/net/in/net.v
	$(if $(TOOLS_EQ_VIEWS_$*),cp $(RESPIN_DIR)/cls_lane/cls_lane_slow.lib $(RESPIN_EQ)/net/in/)
	sed -e "s|@LIBRARIES@|$(TOOLS_EQ_LIST)|" -e "s|@THREADS@|$(TOOLS_EQ_THREADS)|" tools/eqcheck/respin_net_$*.yaml > $(RESPIN_EQ)/net/job.yaml
	cd $$(realpath $(RESPIN_EQ)/net) && $(TOOLS_RUN) eqcheck --config job.yaml 2>&1 | tee run.log
