# hand-off views of both levels, from the routed databases that sign-off judged

HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_LOGS := $(HANDOFF)/logs
CLEAN_DIRS += $(HANDOFF)
LANE_SIGNOFF ?= $(BUILD)/signoff/dtof_lane
TOP_SIGNOFF ?= $(BUILD)/signoff/dtof_top
HANDOFF_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
HANDOFF_SRAM_LIBS := $(foreach sram,$(TOP_SRAMS),$(HANDOFF_WORK)/sram/$(sram).lib)
HANDOFF_OPENROAD := openroad -no_init -no_splash -threads 2 -exit
HANDOFF_STA := sta -no_init -no_splash -threads 2 -exit

# the flow's corners and the extraction corners of sign-off
HANDOFF_EXTRACTION.slow := ss_100C_1v60
HANDOFF_EXTRACTION.fast := ff_n40C_1v95
HANDOFF_CELL_LIB.slow := $(HANDOFF_CELLS)/sky130_fd_sc_hd__ss_100C_1v60.lib
HANDOFF_CELL_LIB.fast := $(HANDOFF_CELLS)/sky130_fd_sc_hd__ff_n40C_1v95.lib

HANDOFF_LANE_SDC := $(addprefix $(ROOT)/flow/lane/,func.sdc shift.sdc ports.sdc)
HANDOFF_TOP_SDC := $(addprefix $(ROOT)/flow/top/,func.sdc shift.sdc)

.PHONY: handoff handoff-inputs handoff-layout handoff-netlists handoff-parasitics \
        handoff-constraints handoff-pins handoff-libraries handoff-timing

# Run a tool script, which must end with its own "done" line: $(1) log, $(2) tool, $(3) script.
handoff_run = $(2) $(3) > $(1) 2>&1 && grep -q ': done$$' $(1) \
    || { tail -n 5 $(1); echo "handoff: $(notdir $(3)) failed, log in $(1)" >&2; exit 1; }

handoff:
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF_WORK) $(HANDOFF_LOGS)
	$(MAKE) --no-print-directory handoff-inputs
	$(MAKE) --no-print-directory handoff-layout
	$(MAKE) --no-print-directory handoff-netlists
	$(MAKE) --no-print-directory handoff-parasitics
	$(MAKE) --no-print-directory handoff-constraints
	$(MAKE) --no-print-directory handoff-pins
	$(MAKE) --no-print-directory handoff-libraries
	$(MAKE) --no-print-directory handoff-timing
	cd $(HANDOFF) && find . -type f -not -path './work/*' -not -path './logs/*' -not -name manifest.sha256 \
	    | sort | xargs sha256sum > manifest.sha256
	@echo "handoff: $$(wc -l < $(HANDOFF)/manifest.sha256) files in $(HANDOFF)"

# Each level's database, GDS and lane views must be the ones that its
# sign-off run recorded, because the SPEF and SDC below come from that run.
handoff-inputs:
	python3 flow/handoff/inputs.py --report $(LANE_SIGNOFF)/report.json \
	    '*/dtof_lane/*/6_final.odb=$(LANE_RESULTS)/6_final.odb' \
	    '*/dtof_lane/*/6_final.gds=$(LANE_RESULTS)/6_final.gds'
	python3 flow/handoff/inputs.py --report $(TOP_SIGNOFF)/report.json \
	    '*/dtof_top/*/6_final.odb=$(TOP_RESULTS)/6_final.odb' \
	    '*/dtof_top/*/6_final.gds=$(TOP_RESULTS)/6_final.gds' \
	    '*/dtof_lane/*/6_final.gds=$(LANE_RESULTS)/6_final.gds' \
	    '*/dtof_lane/*/dtof_lane.lef=$(LANE_RESULTS)/dtof_lane.lef' \
	    $(foreach corner,slow fast typical,'*/dtof_lane_$(corner).lib=$(VIEWS)/dtof_lane_$(corner).lib')
	python3 flow/handoff/inputs.py $(LANE_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.def \
	    $(HANDOFF_LANE_SDC) $(HANDOFF_TOP_SDC) \
	    $(foreach corner,slow fast,$(HANDOFF_CELL_LIB.$(corner)) \
	        $(LANE_SIGNOFF)/parasitics/$(HANDOFF_EXTRACTION.$(corner)).spef \
	        $(TOP_SIGNOFF)/parasitics/$(HANDOFF_EXTRACTION.$(corner)).spef) \
	    $(foreach level,$(LANE_SIGNOFF) $(TOP_SIGNOFF),$(foreach mode,func shift,$(foreach corner,slow fast, \
	        $(level)/timing/$(mode)/$(HANDOFF_EXTRACTION.$(corner))/effective.sdc)))

handoff-layout:
	mkdir -p $(HANDOFF)/gds $(HANDOFF)/lef
	klayout -b -r flow/handoff/gds.py -rd gds=$(TOP_RESULTS)/6_final.gds -rd design=dtof_top \
	    -rd macros="dtof_lane $(TOP_SRAMS)"
	klayout -b -r flow/handoff/gds.py -rd gds=$(LANE_RESULTS)/6_final.gds -rd design=dtof_lane -rd macros=""
	cp $(TOP_RESULTS)/6_final.gds $(HANDOFF)/gds/dtof_top.gds
	cp $(LANE_RESULTS)/6_final.gds $(HANDOFF)/gds/dtof_lane.gds
	HANDOFF_ROOT=$(ROOT) HANDOFF_DB=$(TOP_RESULTS)/6_final.odb HANDOFF_LEF=$(HANDOFF)/lef/dtof_top.lef \
	    $(call handoff_run,$(HANDOFF_LOGS)/abstract.log,$(HANDOFF_OPENROAD),flow/handoff/abstract.tcl)
	grep '^abstract:' $(HANDOFF_LOGS)/abstract.log
	cp $(LANE_RESULTS)/dtof_lane.lef $(HANDOFF)/lef/dtof_lane.lef

# The plain netlists are those of flat timing, with antenna diodes and without
# fill and taps. The powered ones hold every cell.
handoff-netlists:
	mkdir -p $(HANDOFF)/netlist
	FLAT_DB=$(TOP_RESULTS)/6_final.odb FLAT_NETLIST=$(HANDOFF)/netlist/dtof_top.v \
	    $(call handoff_run,$(HANDOFF_LOGS)/netlist_top.log,$(HANDOFF_OPENROAD),tests/flat/netlist.tcl)
	FLAT_DB=$(LANE_RESULTS)/6_final.odb FLAT_NETLIST=$(HANDOFF)/netlist/dtof_lane.v \
	    $(call handoff_run,$(HANDOFF_LOGS)/netlist_lane.log,$(HANDOFF_OPENROAD),tests/flat/netlist.tcl)
	HANDOFF_DB=$(TOP_RESULTS)/6_final.odb HANDOFF_NETLIST=$(HANDOFF)/netlist/dtof_top_power.v \
	    $(call handoff_run,$(HANDOFF_LOGS)/powered_top.log,$(HANDOFF_OPENROAD),flow/handoff/powered.tcl)
	HANDOFF_DB=$(LANE_RESULTS)/6_final.odb HANDOFF_NETLIST=$(HANDOFF)/netlist/dtof_lane_power.v \
	    $(call handoff_run,$(HANDOFF_LOGS)/powered_lane.log,$(HANDOFF_OPENROAD),flow/handoff/powered.tcl)
	cat $(HANDOFF)/netlist/dtof_top.v $(HANDOFF)/netlist/dtof_lane.v > $(HANDOFF)/netlist/dtof_top_flat.v
	cat $(HANDOFF)/netlist/dtof_top_power.v $(HANDOFF)/netlist/dtof_lane_power.v \
	    > $(HANDOFF)/netlist/dtof_top_flat_power.v
	test $$(grep -c '^ *dtof_lane ' $(HANDOFF)/netlist/dtof_top_flat.v) -eq 4 \
	    -a $$(grep -c '^module ' $(HANDOFF)/netlist/dtof_top_flat.v) -eq 2 \
	    || { echo "handoff: dtof_top_flat.v does not hold four lanes and two modules" >&2; exit 1; }

# every corner that sign-off extracted, under the level's name
handoff-parasitics:
	mkdir -p $(HANDOFF)/spef
	for level in lane top; do \
	    folder=$$([ $$level = lane ] && echo $(LANE_SIGNOFF) || echo $(TOP_SIGNOFF))/parasitics; \
	    for spef in $$folder/*.spef; do \
	        cp $$spef $(HANDOFF)/spef/dtof_$${level}_$$(basename $$spef) || exit 1; \
	    done; \
	done
	ls $(HANDOFF)/spef

# The source SDC reads the sign-off helper for the mean clock arrival. The
# resolved SDC is the same constraints as sign-off read them on the routed
# layout, with the reference register written out, and needs no helper.
handoff-constraints:
	mkdir -p $(HANDOFF)/sdc/dtof_lane/resolved $(HANDOFF)/sdc/dtof_top/resolved
	cp $(HANDOFF_LANE_SDC) $(HANDOFF)/sdc/dtof_lane/
	cp $(HANDOFF_TOP_SDC) $(HANDOFF)/sdc/dtof_top/
	for level in lane top; do \
	    folder=$$([ $$level = lane ] && echo $(LANE_SIGNOFF) || echo $(TOP_SIGNOFF))/timing; \
	    for sdc in $$folder/*/*/effective.sdc; do \
	        corner=$$(basename $$(dirname $$sdc)); mode=$$(basename $$(dirname $$(dirname $$sdc))); \
	        cp $$sdc $(HANDOFF)/sdc/dtof_$$level/resolved/$${mode}_$$corner.sdc || exit 1; \
	    done; \
	done

handoff-pins:
	mkdir -p $(HANDOFF)/sdc $(HANDOFF)/pins
	python3 flow/common/pin_plan.py --root $(ROOT) --def $(LANE_RESULTS)/6_final.def \
	    --config signoff/dtof_lane.toml --top-def $(TOP_RESULTS)/6_final.def \
	    --rst doc/pins_lane.rst --budgets $(HANDOFF)/sdc/dtof_lane_budgets.csv
	python3 flow/common/pin_plan.py --root $(ROOT) --def $(TOP_RESULTS)/6_final.def \
	    --config signoff/dtof_top.toml --rst doc/pins_top.rst --budgets $(HANDOFF)/sdc/dtof_top_budgets.csv
	cp doc/pins_lane.rst doc/pins_top.rst $(HANDOFF)/pins/

# The top's model is written by the lane's view script, one corner a session,
# so that the fast model keeps fast delays. It leaves out every driving cell,
# as the chip drives clk itself.
handoff-libraries: $(HANDOFF_SRAM_LIBS)
	mkdir -p $(HANDOFF)/lib
	cp $(foreach corner,slow fast typical,$(VIEWS)/dtof_lane_$(corner).lib) $(HANDOFF)/lib/
	for corner in slow fast; do \
	    work=$(HANDOFF_WORK)/model_$$corner; \
	    mkdir -p $$work && ln -sf $(TOP_RESULTS)/6_final.odb $$work/6_final.odb; \
	    cells=$$([ $$corner = slow ] && echo $(HANDOFF_CELL_LIB.slow) || echo $(HANDOFF_CELL_LIB.fast)); \
	    env SCRIPTS_DIR=$(FLOW_HOME)/scripts PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd \
	        RESULTS_DIR=$$work REPORTS_DIR=$$work DESIGN_NAME=dtof_top \
	        LAYER_PARASITICS_FILE=$(ROOT)/flow/common/rc.tcl VIEW_STAGE=6_final VIEW_CORNER=$$corner \
	        SLOW_LIB_FILES="$$cells $(HANDOFF_SRAM_LIBS) $(VIEWS)/dtof_lane_slow.lib" \
	        FAST_LIB_FILES="$$cells $(HANDOFF_SRAM_LIBS) $(VIEWS)/dtof_lane_fast.lib" \
	        VIEW_SDC=$(ROOT)/flow/top/func.sdc VIEW_LIB=$(HANDOFF)/lib/dtof_top_$$corner.lib \
	        $(HANDOFF_OPENROAD) flow/common/views.tcl > $(HANDOFF_LOGS)/model_$$corner.log 2>&1 \
	    && grep -q '^ *cell *( *"\?dtof_top"\? *)' $(HANDOFF)/lib/dtof_top_$$corner.lib \
	    || { tail -n 5 $(HANDOFF_LOGS)/model_$$corner.log; echo "handoff: no model at $$corner" >&2; exit 1; }; \
	    grep 'worst slack' $(HANDOFF_LOGS)/model_$$corner.log; \
	done

$(HANDOFF_SRAM_LIBS) &: $(ROOT)/flow/top/sram_views.tcl
	tclsh $< $(HANDOFF_WORK)/sram $(TOP_SRAMS)

# Flat timing reuses the flat check's scripts on the sign-off SPEF of both
# levels: the top's SDC is read with the lanes as their models, then the
# flat netlist is timed and the worst paths are reported.
handoff-timing: $(HANDOFF_SRAM_LIBS)
	mkdir -p $(HANDOFF)/timing
	for mode in func shift; do \
	    for corner in slow fast; do \
	        extraction=$$([ $$corner = slow ] && echo $(HANDOFF_EXTRACTION.slow) || echo $(HANDOFF_EXTRACTION.fast)); \
	        cells=$$([ $$corner = slow ] && echo $(HANDOFF_CELL_LIB.slow) || echo $(HANDOFF_CELL_LIB.fast)); \
	        export FLAT_MODE=$$mode FLAT_CORNER=$$corner HANDOFF_ROOT=$(ROOT) \
	            FLAT_LIBERTY="$$cells $(HANDOFF_SRAM_LIBS)" \
	            FLAT_TOP_NETLIST=$(HANDOFF)/netlist/dtof_top.v FLAT_LANE_NETLIST=$(HANDOFF)/netlist/dtof_lane.v \
	            FLAT_TOP_SPEF=$(TOP_SIGNOFF)/parasitics/$$extraction.spef \
	            FLAT_LANE_SPEF=$(LANE_SIGNOFF)/parasitics/$$extraction.spef \
	            FLAT_SDC=$(ROOT)/flow/top/$$mode.sdc FLAT_CONSTRAINTS=$(HANDOFF_WORK)/flat_$${mode}_$$corner.sdc \
	            HANDOFF_REPORT=$(HANDOFF)/timing/flat_$${mode}_$$corner.rpt; \
	        echo "flat timing, $$mode at $$corner"; \
	        FLAT_LIBERTY="$$FLAT_LIBERTY $(VIEWS)/dtof_lane_$$corner.lib" \
	            $(call handoff_run,$(HANDOFF_LOGS)/constraints_$${mode}_$$corner.log,$(HANDOFF_STA),tests/flat/constraints.tcl); \
	        $(call handoff_run,$(HANDOFF_LOGS)/timing_$${mode}_$$corner.log,$(HANDOFF_STA),flow/handoff/flat_report.tcl); \
	        grep -h -E '^(constraints: mean|annotation:|slack |arrival )' \
	            $(HANDOFF_LOGS)/constraints_$${mode}_$$corner.log $(HANDOFF_LOGS)/timing_$${mode}_$$corner.log \
	            | tee -a $(HANDOFF)/timing/summary.txt; \
	    done; \
	done
