# Layout target checks

TARGETS_OUT ?= build/targets
TARGETS_BAD := tests/cases/targets_bad_lane.def tests/cases/targets_bad_top.def

.PHONY: targets-cls_lane targets-cls_top targets-bad

# Check a level's final layout, or the DEF given as DEF=... The top's check
# reads the list of placement regions that its layout run wrote.
targets-cls_lane targets-cls_top: targets-%:
	python3 scripts/check_targets.py --level $* --def $(or $(DEF),build/$*/11_final.def) \
	    $(if $(filter cls_top,$*),--regions $(or $(REGIONS),build/cls_top/regions.txt))

# Each bad case must fail with exactly the FAIL lines written in its comments.
# The top case takes a small lane view of its own, so that it runs without a lane build,
# and a list of placement regions beside it.
targets-bad:
	@mkdir -p $(TARGETS_OUT)
	@status=0; \
	for case in $(TARGETS_BAD); do \
	    log=$(TARGETS_OUT)/$$(basename $$case .def).log; \
	    level=$$(sed -n 's/^DESIGN \(.*\) ;$$/\1/p' $$case); \
	    echo "targets-bad: $$case as $$level"; \
	    regions=$${case%.def}.regions; \
	    if python3 scripts/check_targets.py --level $$level --def $$case --pending /dev/null \
	        --lane-lef tests/cases/targets_bad_lane.lef $$(test -f $$regions && echo --regions $$regions) > $$log 2>&1; then \
	        echo "targets-bad: $$case passed every check"; status=1; \
	    fi; \
	    if diff <(sed -n 's/^# expect //p' $$case) <(grep '^FAIL' $$log); then \
	        echo "targets-bad: $$case fails $$(grep -c '^FAIL' $$log) checks as expected"; \
	    else \
	        echo "targets-bad: $$case does not fail as expected, see $$log"; status=1; \
	    fi; \
	done; \
	exit $$status
