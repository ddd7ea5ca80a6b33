BUILD ?= build
TOP := cobh_dte
RTL_FILES := $(shell cat rtl/files.f)
SIM_MODELS := $(shell cat rtl/sim/files.f)
THREADS ?= 4
# the kit as the flow installs it; FLOW_HOME may be unset outside a login shell
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

.PHONY: all
all: place

include tools/sim.mk
include tools/synth.mk
include tools/layout.mk
include tools/scan.mk
include tools/route.mk
include tools/handoff.mk

# sign-off command, each use with its own output folder
SIGNOFF := signoff run signoff/$(TOP).toml -j $(THREADS)
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci model model-test signoff-function signoff-early

model-test:
	python3 -m pytest -q tests/model

# protocol models, outside CI
model:
	model/murphi/run.sh --variants

signoff-function:
	$(SIGNOFF) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/function

signoff-early: $(LAYOUT_DIR)/6_place.odb
	$(SIGNOFF) --early $(LAYOUT_DIR)/6_place.def --out $(BUILD)/signoff/early

ci: model-test signoff-function place equivalence equivalence-layout signoff-early plan-check plan-check-bad scan-shift scan-shift-bad

# the whole sign-off from a clean checkout to GDS, then the project's own checks on the final
# layout; every step runs, and any failure fails the target. RECORD=--record renews
# runs/signoff.csv from the run.
RECORD ?=
.PHONY: signoff
signoff: $(LAYOUT_DIR)/final.gds
	@status=0; \
	$(SIGNOFF) $(RECORD) --out $(BUILD)/signoff/$(TOP) || status=1; \
	$(MAKE) scan-shift scan-shift-bad SCAN_NETLIST=$(LAYOUT_DIR)/final.v || status=1; \
	$(MAKE) power-on power-on-bad SCAN_NETLIST=$(LAYOUT_DIR)/final.v || status=1; \
	$(MAKE) clock-report clock-report-bad || status=1; \
	$(MAKE) plan-check plan-check-bad || status=1; \
	$(MAKE) handoff handoff-check-bad || status=1; \
	exit $$status

# hand-off to the cluster: GDS, abstract, netlist, SPEF, constraints and timing
# views of both modes, and the pin placement, checked against the final layout
.PHONY: handoff handoff-check-bad
HANDOFF_COPIES := $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP).spef
VIEW_CHECK = python3 flow/check_views.py --design $(TOP) --def $(LAYOUT_DIR)/final.def \
    --lef $(HANDOFF_DIR)/$(TOP).lef --netlist $(HANDOFF_DIR)/$(TOP).v \
    --clock func core_clk --clock shift scan_clk --corners FF SS \
    --untimed core_clk scan_clk scan_en scan_mode ahb_hmastlock 'ahb_hburst*' 'ahb_hprot*' 'ahb_htrans[0]'
# the ports without arcs are the other mode's clock, the test controls held by
# case analysis, and the AHB-Lite inputs that the slave ignores

$(HANDOFF_DIR)/$(TOP).gds: $(LAYOUT_DIR)/final.gds
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@
$(HANDOFF_DIR)/$(TOP).v: $(LAYOUT_DIR)/final.odb
	@mkdir -p $(HANDOFF_DIR)
	cp $(LAYOUT_DIR)/final.v $@
$(HANDOFF_DIR)/$(TOP).spef: $(LAYOUT_DIR)/final.odb
	@mkdir -p $(HANDOFF_DIR)
	cp $(LAYOUT_DIR)/final.spef $@
$(HANDOFF_DIR)/$(TOP)_pins.csv: $(LAYOUT_DIR)/final.odb flow/pin_table.py
	@mkdir -p $(HANDOFF_DIR)
	python3 flow/pin_table.py $(LAYOUT_DIR)/final.def --out $@

handoff: $(HANDOFF_VIEWS) $(HANDOFF_COPIES) $(HANDOFF_DIR)/$(TOP)_pins.csv
	$(VIEW_CHECK) $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS), \
	    --liberty $(mode) $(corner) $(HANDOFF_DIR)/$(TOP)_$(mode)_$(corner).lib))

# the check must fail where the fast views carry the slow corner's delays
handoff-check-bad: $(HANDOFF_VIEWS) $(HANDOFF_COPIES)
	@if $(VIEW_CHECK) $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS), \
	    --liberty $(mode) $(corner) $(HANDOFF_DIR)/$(TOP)_$(mode)_SS.lib)) > $(HANDOFF_DIR)/check_bad.log 2>&1; then \
	    cat $(HANDOFF_DIR)/check_bad.log; echo "the check passed fast views with slow delays"; exit 1; fi
	@grep -q 'FF not faster than SS' $(HANDOFF_DIR)/check_bad.log || { cat $(HANDOFF_DIR)/check_bad.log; \
	    echo "the slow delays in the fast views are not reported"; exit 1; }
	@grep 'FAIL' $(HANDOFF_DIR)/check_bad.log | head -n 3
	@echo "fast views with slow delays fail as they must"
