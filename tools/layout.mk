LAYOUT_DIR ?= $(BUILD)/layout
LAYOUT_THREADS ?= 8
LAYOUT_NETLIST ?= $(BUILD)/synth/$(TOP).v
LAYOUT_SDC ?= constraints/func.sdc
# the functional constraints source the boundary file
LAYOUT_SDC_INPUTS ?= constraints/func.sdc constraints/boundary.sdc

ABSTRACT_DIR ?= $(LAYOUT_DIR)/abstracts
MACRO_ABSTRACTS := $(ABSTRACT_DIR)/fakeregfile_128x64.lef

LAYOUT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DIR=$(LAYOUT_DIR) TOP=$(TOP) \
    NETLIST=$(LAYOUT_NETLIST) SDC_FILES="$(LAYOUT_SDC)" ABSTRACT_DIR=$(ABSTRACT_DIR)
LAYOUT_COMMON := flow/common.tcl flow/settings/common.tcl

# the register file's abstract with its supply stripes clear of the pins
$(ABSTRACT_DIR)/%.lef: flow/macro_abstract.py $(PLATFORM_DIR)/lef/%.lef
	@mkdir -p $(ABSTRACT_DIR)
	python3 flow/macro_abstract.py --tech $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	    --lef $(PLATFORM_DIR)/lef/$*.lef --out $@

.PHONY: floorplan global-place scan-chains place plan-check plan-check-bad layout-picture routed-picture layout-always

floorplan: $(LAYOUT_DIR)/4_pdn.odb
global-place: $(LAYOUT_DIR)/5_global_place.odb
scan-chains: $(LAYOUT_DIR)/5_scan.odb
place: $(LAYOUT_DIR)/6_place.odb

# A stage runs again only when the content of its inputs changes: its sum file
# is rewritten only then, and the stage's database depends on that file alone.
define layout_stage
$(LAYOUT_DIR)/$(1).sum: $(LAYOUT_COMMON) flow/$(2).tcl $(3) layout-always
	@mkdir -p $(LAYOUT_DIR)/logs
	@sha256sum $(LAYOUT_COMMON) flow/$(2).tcl $(3) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(LAYOUT_DIR)/$(1).odb: $(LAYOUT_DIR)/$(1).sum
	$(LAYOUT_ENV) laypnr -exit -no_init -threads $(LAYOUT_THREADS) flow/$(2).tcl \
	    > $(LAYOUT_DIR)/logs/$(1).log 2>&1 || { tail -n 30 $(LAYOUT_DIR)/logs/$(1).log; rm -f $$@; exit 1; }
endef

$(eval $(call layout_stage,1_floorplan,floorplan,flow/settings/floorplan.tcl $(MACRO_ABSTRACTS) $(LAYOUT_NETLIST) $(LAYOUT_SDC_INPUTS)))
$(eval $(call layout_stage,2_pins,pins,flow/settings/pins.tcl $(LAYOUT_DIR)/1_floorplan.odb))
$(eval $(call layout_stage,3_macros,macros,flow/settings/floorplan.tcl flow/settings/macros.tcl $(LAYOUT_DIR)/2_pins.odb))
$(eval $(call layout_stage,4_pdn,pdn,flow/settings/macros.tcl flow/settings/pdn.tcl $(LAYOUT_DIR)/3_macros.odb))
$(eval $(call layout_stage,5_global_place,global_place,flow/settings/place.tcl $(LAYOUT_SDC_INPUTS) $(LAYOUT_DIR)/4_pdn.odb))
$(eval $(call layout_stage,5_scan,scan,flow/settings/scan.tcl $(LAYOUT_DIR)/5_global_place.odb))
$(eval $(call layout_stage,6_place,place,flow/settings/place.tcl $(LAYOUT_SDC_INPUTS) $(LAYOUT_DIR)/5_scan.odb))

layout-always:

# each stage writes its DEF and netlist with its database, and the scan stage the chain order
$(LAYOUT_DIR)/%.def $(LAYOUT_DIR)/%.v: $(LAYOUT_DIR)/%.odb ;
$(LAYOUT_DIR)/scan_chains.txt: $(LAYOUT_DIR)/5_scan.odb ;

# the placed design and the settings against the floorplan targets
PLAN_CHECK = python3 flow/check_plan.py --platform $(PLATFORM_DIR) --settings flow/settings \
    --limits signoff/$(TOP).limits.toml

plan-check: $(LAYOUT_DIR)/6_place.odb
	$(PLAN_CHECK) $(LAYOUT_DIR)/6_place.def

# the check must fail on a small layout that breaks the plan, with the faults listed beside it
plan-check-bad:
	@mkdir -p $(LAYOUT_DIR)
	@if $(PLAN_CHECK) tests/cases/plan_check_bad/placed.def > $(LAYOUT_DIR)/plan_check_bad.log 2>&1; then \
	    cat $(LAYOUT_DIR)/plan_check_bad.log; echo "the check passed a layout that breaks the plan"; exit 1; fi
	@cat $(LAYOUT_DIR)/plan_check_bad.log
	@grep -v '^#' tests/cases/plan_check_bad/expected.txt | while read -r fault; do \
	    grep -qF -- "$$fault" $(LAYOUT_DIR)/plan_check_bad.log || { echo "not reported: $$fault"; exit 1; }; done

# the layout tool draws no pictures, so the open tool draws them from the DEF
layout-picture: $(LAYOUT_DIR)/6_place.png
routed-picture: $(LAYOUT_DIR)/final.png

# the routed layout with the supply layers above M7 hidden
$(LAYOUT_DIR)/final.png: $(LAYOUT_DIR)/final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) ABSTRACT_DIR=$(ABSTRACT_DIR) DEF=$(LAYOUT_DIR)/final.def \
	    IMAGE=$@ HIDDEN_LAYERS="M8 M9 V7 V8" \
	    openroad -exit -no_init -threads $(LAYOUT_THREADS) flow/picture.tcl > $(LAYOUT_DIR)/logs/routed_picture.log 2>&1 \
	    || { tail -n 20 $(LAYOUT_DIR)/logs/routed_picture.log; rm -f $@; exit 1; }

$(LAYOUT_DIR)/6_place.png: $(LAYOUT_DIR)/6_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) ABSTRACT_DIR=$(ABSTRACT_DIR) DEF=$(LAYOUT_DIR)/6_place.def \
	    IMAGE=$@ CONGESTION_IMAGE=$(LAYOUT_DIR)/6_place_congestion.png \
	    openroad -exit -no_init -threads $(LAYOUT_THREADS) flow/picture.tcl > $(LAYOUT_DIR)/logs/picture.log 2>&1 \
	    || { tail -n 20 $(LAYOUT_DIR)/logs/picture.log; rm -f $@; exit 1; }
