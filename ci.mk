# checks run on every change: function, model, simulations, proofs, lane
# placement, constraints of both levels

CI_OUT := $(BUILD)/ci
CI_CHECKS := top-function lane-function model-drift xprop latency
CI_PROOFS := buffer crossbar
CI_FLOW := lane-flow lane-early top-early

.PHONY: ci ci-checks ci-proofs ci-flow $(addprefix ci-,$(CI_CHECKS) $(CI_PROOFS) $(CI_FLOW)) lane-views-placed

# The simulations, the proofs and the flow run side by side. Each step logs
# to build/ci.
ci:
	@rm -rf $(CI_OUT)
	@mkdir -p $(CI_OUT)
	@$(MAKE) --no-print-directory ci-checks > $(CI_OUT)/checks.log 2>&1 & \
	$(MAKE) --no-print-directory ci-proofs > $(CI_OUT)/proofs.log 2>&1 & \
	$(MAKE) --no-print-directory ci-flow > $(CI_OUT)/flow.log 2>&1; \
	wait; \
	cat $(CI_OUT)/checks.log $(CI_OUT)/proofs.log $(CI_OUT)/flow.log; \
	passed=$$(cat $(CI_OUT)/*.passed 2>/dev/null | wc -l); \
	failed=$$(cat $(CI_OUT)/*.failed 2>/dev/null | wc -l); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -eq $(words $(CI_CHECKS) $(CI_PROOFS) $(CI_FLOW))

# A step that fails stops the steps after it in its own group, which then
# count as failed too.
define ci_group
	@for step in $(1); do \
	    if [ -e $(CI_OUT)/stop.$(2) ]; then \
	        echo "ci: $$step not run" | tee $(CI_OUT)/$$step.failed; continue; \
	    fi; \
	    echo "ci: $$step"; \
	    if $(MAKE) --no-print-directory ci-$$step > $(CI_OUT)/$$step.log 2>&1; then \
	        echo "ci: $$step passed" | tee $(CI_OUT)/$$step.passed; \
	    else \
	        echo "ci: $$step FAILED" | tee $(CI_OUT)/$$step.failed; \
	        tail -n 40 $(CI_OUT)/$$step.log; \
	        $(if $(3),touch $(CI_OUT)/stop.$(2);) \
	    fi; \
	done
endef

ci-checks:
	$(call ci_group,$(CI_CHECKS),checks,)

ci-proofs:
	$(call ci_group,$(CI_PROOFS),proofs,)

ci-flow:
	$(call ci_group,$(CI_FLOW),flow,stop)

ci-top-function:
	signoff run signoff/dtof_top.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_top

ci-lane-function:
	signoff run signoff/dtof_lane.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_lane

ci-model-drift:
	python3 model/drift_check.py

ci-xprop:
	bash tests/xprop/run.sh

ci-latency:
	bash tests/latency/run.sh

ci-buffer:
	bash tests/buffer/run.sh

ci-crossbar:
	bash tests/crossbar/run.sh

ci-lane-flow:
	$(MAKE) --no-print-directory lane-place

ci-lane-early:
	signoff run signoff/dtof_lane.toml --early $(LANE_RESULTS)/3_place.odb --out $(BUILD)/signoff/ci_lane_early

# CI has no routed lane, so the top is synthesized against views of the placed one.
PLACED_VIEWS := $(BUILD)/ci_views
ci-top-early: lane-views-placed
	$(MAKE) --no-print-directory top-synth LANE_VIEWS=$(PLACED_VIEWS) \
	    TOP_LANE_VIEWS="$(LANE_RESULTS)/dtof_lane.lef $(foreach corner,slow fast typical,$(PLACED_VIEWS)/dtof_lane_$(corner).lib)"
	signoff run signoff/dtof_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out $(BUILD)/signoff/ci_top_early

lane-views-placed: lane-lef
	mkdir -p $(PLACED_VIEWS)
	for corner in slow fast typical; do \
	    VIEW_STAGE=3_place VIEW_CORNER=$$corner VIEW_SDC=$(ROOT)/flow/lane/func.sdc \
	    VIEW_LIB=$(PLACED_VIEWS)/dtof_lane_$$corner.lib \
	        $(LANE) run RUN_SCRIPT=$(ROOT)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_placed_$$corner \
	        || exit 1; \
	done
