# stages after placement
CTS_ARGS ?= -max_skew 40 -no_gate_clones
EXTRACT_ARGS ?=

ROUTE_ENV = $(LAYOUT_ENV) CTS_ARGS="$(CTS_ARGS)" EXTRACT_ARGS="$(EXTRACT_ARGS)"
ROUTE_COMMON := $(LAYOUT_COMMON) flow/corners.tcl flow/settings/corners.tcl flow/clock_tree.tcl

# A stage runs again only when the content of its inputs or options changes,
# as in layout.mk; the fourth argument names other constraints, the fifth
# other settings of the stage's environment.
define route_stage
$(LAYOUT_DIR)/$(1).sum: $(ROUTE_COMMON) flow/$(2).tcl $(3) layout-always
	@mkdir -p $(LAYOUT_DIR)/logs
	@{ sha256sum $(ROUTE_COMMON) flow/$(2).tcl $(3); echo "$(CTS_ARGS) $(EXTRACT_ARGS) $(4) $(5)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(LAYOUT_DIR)/$(1).odb: $(LAYOUT_DIR)/$(1).sum
	$(ROUTE_ENV) $(if $(4),SDC_FILES="$(4)") $(5) laypnr -exit -no_init -threads $(LAYOUT_THREADS) flow/$(2).tcl \
	    > $(LAYOUT_DIR)/logs/$(1).log 2>&1 || { tail -n 30 $(LAYOUT_DIR)/logs/$(1).log; rm -f $$@; exit 1; }
endef

.PHONY: cts
cts: $(LAYOUT_DIR)/7_cts.odb

$(eval $(call route_stage,7_cts,cts,flow/settings/cts.tcl flow/restitch.tcl flow/settings/scan.tcl $(LAYOUT_DIR)/scan_chains.txt $(LAYOUT_SDC_INPUTS) $(LAYOUT_DIR)/6_place.odb))

# the chains' order after they are stitched again on the tree
$(LAYOUT_DIR)/scan_chains_tree.txt: $(LAYOUT_DIR)/7_cts.odb ;

.PHONY: repair
repair: $(LAYOUT_DIR)/8_repair.odb
$(eval $(call route_stage,8_repair,repair,flow/settings/cts.tcl $(LAYOUT_SDC_INPUTS) $(LAYOUT_DIR)/7_cts.odb))

SHIFT_SDC_INPUTS := constraints/shift.sdc constraints/boundary.sdc

.PHONY: shift-hold global-route
shift-hold: $(LAYOUT_DIR)/9_shift_hold.odb
global-route: $(LAYOUT_DIR)/10_global_route.odb
$(eval $(call route_stage,9_shift_hold,shift_hold,flow/settings/cts.tcl $(SHIFT_SDC_INPUTS) $(LAYOUT_DIR)/8_repair.odb,constraints/shift.sdc))
$(eval $(call route_stage,10_global_route,global_route,flow/settings/cts.tcl flow/settings/route.tcl $(LAYOUT_SDC_INPUTS) $(LAYOUT_DIR)/9_shift_hold.odb))

.PHONY: route finish
route: $(LAYOUT_DIR)/11_route.odb
finish: $(LAYOUT_DIR)/final.odb
$(eval $(call route_stage,11_route,route,flow/settings/cts.tcl flow/settings/route.tcl $(LAYOUT_SDC_INPUTS) $(LAYOUT_DIR)/10_global_route.odb))

# hold repair on the extracted routed layout, each mode in a stage of its own
.PHONY: routed-hold
routed-hold: $(LAYOUT_DIR)/13_eco_shift.odb
$(eval $(call route_stage,12_eco_func,eco,flow/settings/cts.tcl flow/settings/route.tcl $(LAYOUT_SDC_INPUTS) $(LAYOUT_DIR)/11_route.odb,,ECO_MODE=func ECO_STAGE=12_eco_func ECO_FROM=11_route))
$(eval $(call route_stage,13_eco_shift,eco,flow/settings/cts.tcl flow/settings/route.tcl $(SHIFT_SDC_INPUTS) $(LAYOUT_DIR)/12_eco_func.odb,constraints/shift.sdc,ECO_MODE=shift ECO_STAGE=13_eco_shift ECO_FROM=12_eco_func))
$(eval $(call route_stage,final,finish,flow/settings/cts.tcl $(LAYOUT_SDC_INPUTS) $(LAYOUT_DIR)/13_eco_shift.odb))

# GDS: the routed DEF with the kit's cell layouts, streamed by the open layout viewer
$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.odb flow/stream_gds.py
	klayout -zz -r flow/stream_gds.py -rd platform_dir=$(PLATFORM_DIR) -rd abstract_dir=$(ABSTRACT_DIR) -rd macros=fakeregfile_128x64 \
	    -rd def_file=$(LAYOUT_DIR)/final.def -rd gds_file=$(LAYOUT_DIR)/final.part.gds > $(LAYOUT_DIR)/logs/gds.log 2>&1 \
	    || { tail -n 20 $(LAYOUT_DIR)/logs/gds.log; rm -f $(LAYOUT_DIR)/final.part.gds; exit 1; }
	mv $(LAYOUT_DIR)/final.part.gds $@
	tail -n 1 $(LAYOUT_DIR)/logs/gds.log

.PHONY: gds clock-report clock-report-bad
gds: $(LAYOUT_DIR)/final.gds

# Clock insertion, skew, crossing spread and slew in both modes at both
# corners; every run goes ahead, and any miss or failed run fails the target.
# CLOCK_LIMITS replaces limits, as in CLOCK_LIMITS="max_skew=40".
CLOCK_DB ?= $(LAYOUT_DIR)/final.odb
CLOCK_SPEF ?= $(LAYOUT_DIR)/final.spef
CLOCK_LIMITS ?=
CLOCK_DIR ?= $(LAYOUT_DIR)/reports/clock
clock_run = $(LAYOUT_ENV) DB=$(CLOCK_DB) SPEF=$(CLOCK_SPEF) CLOCK_LIMITS="$(CLOCK_LIMITS)" $(1) \
    laypnr -exit -no_init -threads $(LAYOUT_THREADS) flow/clock_report.tcl

clock-report: $(CLOCK_DB)
	@mkdir -p $(CLOCK_DIR)
	@status=0; for corner in SS FF; do for mode in func shift; do \
	    name=$${mode}_$$corner; rm -f $(CLOCK_DIR)/$$name.rpt; \
	    $(call clock_run,MODE=$$mode CORNER=$$corner SDC_FILES=constraints/$$mode.sdc REPORT=$(CLOCK_DIR)/$$name.rpt \
	        PAIRS=$(CLOCK_DIR)/crossing_pairs_$$corner.txt) > $(CLOCK_DIR)/$$name.log 2>&1 || status=1; \
	    if [ -f $(CLOCK_DIR)/$$name.rpt ]; then cat $(CLOCK_DIR)/$$name.rpt; else tail -n 20 $(CLOCK_DIR)/$$name.log; status=1; fi; \
	    grep -q '^clock targets met' $(CLOCK_DIR)/$$name.rpt 2>/dev/null || status=1; echo; \
	done; done; exit $$status

# the measurement must fail on a tightened skew limit, and say why
clock-report-bad: $(CLOCK_DB)
	@mkdir -p $(CLOCK_DIR)/bad
	@if $(call clock_run,MODE=func CORNER=SS SDC_FILES=constraints/func.sdc REPORT=$(CLOCK_DIR)/bad/func_SS.rpt \
	        PAIRS=$(CLOCK_DIR)/bad/crossing_pairs.txt CLOCK_LIMITS=max_skew=10) > $(CLOCK_DIR)/bad/func_SS.log 2>&1; then \
	    echo "the clock measurement passed a skew limit of 10 ps"; exit 1; fi
	@grep '^FAIL' $(CLOCK_DIR)/bad/func_SS.rpt
	@grep -q '^FAIL .*skew .* over 10 ps' $(CLOCK_DIR)/bad/func_SS.rpt

# Where the hold cost comes from: every hold path below the repair margin on
# the tree stage (placement estimates, before hold repair) and on the final
# layout (extracted), in both modes at both corners, each corner loaded alone,
# and the tables of the study from them.
HOLD_STUDY_DIR ?= $(LAYOUT_DIR)/reports/hold_study
hold_study_run = $(LAYOUT_ENV) DB=$(LAYOUT_DIR)/$(1).odb SPEF=$(2) MODE=$(3) CORNER=$(4) SDC_FILES=constraints/$(3).sdc \
    MARGIN=$(5) OUT=$(HOLD_STUDY_DIR)/$(6)_$(3)_$(4).tsv ARRIVALS=$(HOLD_STUDY_DIR)/$(6)_$(3)_$(4).arrivals \
    laypnr -exit -no_init -threads 2 flow/hold_study.tcl > $(HOLD_STUDY_DIR)/$(6)_$(3)_$(4).log 2>&1 \
    || { tail -n 20 $(HOLD_STUDY_DIR)/$(6)_$(3)_$(4).log; exit 1; }

.PHONY: hold-study
hold-study: $(LAYOUT_DIR)/7_cts.odb $(LAYOUT_DIR)/final.odb
	@mkdir -p $(HOLD_STUDY_DIR)
	@for corner in SS FF; do \
	    $(call hold_study_run,7_cts,,func,$$corner,10,tree); \
	    $(call hold_study_run,7_cts,,shift,$$corner,15,tree); \
	    $(call hold_study_run,final,$(LAYOUT_DIR)/final.spef,func,$$corner,10,final); \
	    $(call hold_study_run,final,$(LAYOUT_DIR)/final.spef,shift,$$corner,15,final); \
	done
	chains=$(LAYOUT_DIR)/scan_chains_tree.txt; [ -f $$chains ] || chains=$(LAYOUT_DIR)/scan_chains.txt; \
	python3 flow/hold_study.py --dir $(HOLD_STUDY_DIR) --before tree --after final \
	    --chains $$chains --netlist $(LAYOUT_DIR)/final.v > $(HOLD_STUDY_DIR)/study.txt
	@cat $(HOLD_STUDY_DIR)/study.txt
