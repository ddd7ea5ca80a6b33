# timing views, constraints and abstract of the final layout, each in a
# router session of its own with one corner loaded
HANDOFF_DIR ?= $(BUILD)/handoff
VIEW_MODES := func shift
VIEW_CORNERS := SS FF
VIEW_INPUTS = $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.spef flow/views.tcl flow/corners.tcl $(LAYOUT_SDC_INPUTS) constraints/shift.sdc

# view kind, mode, corner
view_run = @mkdir -p $(HANDOFF_DIR)/logs; \
    $(LAYOUT_ENV) SDC_FILES=constraints/$(2).sdc VIEW=$(1) VIEW_MODE=$(2) VIEW_CORNER=$(3) VIEW_DIR=$(HANDOFF_DIR) \
    laypnr -exit -no_init -threads $(LAYOUT_THREADS) flow/views.tcl > $(HANDOFF_DIR)/logs/$(1)_$(2)_$(3).log 2>&1 \
    || { tail -n 20 $(HANDOFF_DIR)/logs/$(1)_$(2)_$(3).log; exit 1; }

$(HANDOFF_DIR)/$(TOP)_%.lib: $(VIEW_INPUTS)
	$(call view_run,liberty,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)))

$(HANDOFF_DIR)/$(TOP)_%.sdc: $(VIEW_INPUTS)
	$(call view_run,constraints,$*,SS)

$(HANDOFF_DIR)/$(TOP).lef: $(VIEW_INPUTS)
	$(call view_run,abstract,func,SS)

HANDOFF_VIEWS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(mode)_$(corner).lib)) \
    $(foreach mode,$(VIEW_MODES),$(HANDOFF_DIR)/$(TOP)_$(mode).sdc) $(HANDOFF_DIR)/$(TOP).lef
