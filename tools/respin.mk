# Trials of the metal-only change on copies of the routed databases

# The trials read the base's routed database as it stands and never remake it
.PHONY: respin-trial-cls_lane respin-trial-cls_top

respin-trial-cls_lane:
	@mkdir -p build/respin-trial/cls_lane
	$(TOOLS_RUN) DESIGN_NAME=cls_lane NUM_CORES=$(TOOLS_PNR_THREADS) laypnr -exit flow/respin_trial_lane.tcl 2>&1 | tee build/respin-trial/cls_lane/trial.log

respin-trial-cls_top:
	@mkdir -p build/respin-trial/cls_top
	$(TOOLS_RUN) DESIGN_NAME=cls_top NUM_CORES=$(TOOLS_PNR_THREADS) laypnr -exit flow/respin_trial_top.tcl 2>&1 | tee build/respin-trial/cls_top/trial.log
