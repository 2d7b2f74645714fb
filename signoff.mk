# Whole sign-off: both levels from a clean checkout to GDS, the sign-off
# command on each, and the project's own checks on the final netlists.
# Takes hours; each step logs to build/signoff-run.

SIGNOFF_LOGS := $(BUILD)/signoff-run
LANE_FINAL := $(LANE_RESULTS)/6_final.v
TOP_FINAL := $(TOP_RESULTS)/6_final.v
OWN_CHECKS := scan_lane scan_top latency_final xprop ports random flat_timing layout_lane layout_top clock_lane clock_top sram

.PHONY: signoff signoff-build signoff-command signoff-checks $(addprefix own-,$(OWN_CHECKS))

signoff:
	@rm -rf $(SIGNOFF_LOGS)
	@mkdir -p $(SIGNOFF_LOGS)
	$(MAKE) --no-print-directory signoff-build 2>&1 | tee $(SIGNOFF_LOGS)/build.log
	-$(MAKE) --no-print-directory signoff-command
	-$(MAKE) --no-print-directory signoff-checks
	@echo "sign-off command:"; grep -h "^SIGNOFF " $(SIGNOFF_LOGS)/signoff_*.log || echo "  no verdict"
	@echo "own checks:"; cat $(SIGNOFF_LOGS)/*.result
	@for log in $(SIGNOFF_LOGS)/signoff_*.log; do grep -q "^SIGNOFF PASS" $$log || exit 1; done
	@! grep -q FAIL $(SIGNOFF_LOGS)/*.result
	$(MAKE) handoff

signoff-build:
	$(MAKE) --no-print-directory lane-views
	$(MAKE) --no-print-directory top-finish

# the lane's report must exist before the top's, which reads the lane as a macro
signoff-command:
	signoff run signoff/dtof_lane.toml > $(SIGNOFF_LOGS)/signoff_dtof_lane.log 2>&1; \
	signoff run signoff/dtof_top.toml > $(SIGNOFF_LOGS)/signoff_dtof_top.log 2>&1; \
	tail -n 3 $(SIGNOFF_LOGS)/signoff_*.log

# every check runs, and each leaves PASS, OPEN or FAIL in its .result file
signoff-checks:
	@for check in $(OWN_CHECKS); do \
	    if $(MAKE) --no-print-directory own-$$check > $(SIGNOFF_LOGS)/$$check.log 2>&1; then \
	        if grep -q -E '^[A-Z_]+ OPEN:' $(SIGNOFF_LOGS)/$$check.log; then \
	            echo "$$check OPEN (misses listed in signoff/pending)" > $(SIGNOFF_LOGS)/$$check.result; \
	        else \
	            echo "$$check PASS" > $(SIGNOFF_LOGS)/$$check.result; \
	        fi; \
	    else \
	        echo "$$check FAIL" > $(SIGNOFF_LOGS)/$$check.result; \
	    fi; \
	    cat $(SIGNOFF_LOGS)/$$check.result; \
	done

own-scan_lane:
	bash tests/scan/run.sh lane $(LANE_FINAL)

own-scan_top:
	bash tests/scan/run.sh top $(TOP_FINAL) $(LANE_FINAL)

own-latency_final:
	bash tests/latency/run.sh $(TOP_FINAL) $(LANE_FINAL)

own-xprop:
	bash tests/xprop/run.sh

own-flat_timing:
	bash tests/flat/run.sh

own-layout_lane:
	bash tests/layout/run.sh lane

own-layout_top:
	bash tests/layout/run.sh top

own-ports:
	bash tests/ports/run.sh

own-random:
	bash tests/review/run.sh

own-clock_lane:
	bash tests/layout/clock.sh lane

own-clock_top:
	bash tests/layout/clock.sh top

own-sram:
	bash tests/sram/run.sh
