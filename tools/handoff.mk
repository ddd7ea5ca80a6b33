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

# the clocks of the registers that launch and capture every port, on the final
# layout in functional mode, for the cluster's multicycle paths
CLUSTER_DIR ?= $(HANDOFF_DIR)/cluster
$(CLUSTER_DIR)/ports_func_SS.csv: $(VIEW_INPUTS) flow/port_clocks.tcl
	@mkdir -p $(CLUSTER_DIR)
	@$(LAYOUT_ENV) SDC_FILES=constraints/func.sdc VIEW_MODE=func VIEW_CORNER=SS CLUSTER_DIR=$(CLUSTER_DIR) \
	    laypnr -exit -no_init -threads $(LAYOUT_THREADS) flow/port_clocks.tcl > $(CLUSTER_DIR)/port_clocks.log 2>&1 \
	    || { tail -n 20 $(CLUSTER_DIR)/port_clocks.log; rm -f $@; exit 1; }
	@echo "port clocks of the final layout in $@"

# the cluster's read of a view through the wrapper: mode, corner, constraints, report
cluster_read = PLATFORM_DIR=$(PLATFORM_DIR) TOP=$(TOP) CLUSTER_MODE=$(1) CLUSTER_CORNER=$(2) CLUSTER_DIR=$(CLUSTER_DIR) \
    VIEW_DIR=$(HANDOFF_DIR) CLUSTER_SDC=$(3) CLUSTER_REPORT=$(4) \
    laypnr -exit -no_init -threads $(LAYOUT_THREADS) flow/cluster_read.tcl > $(basename $(4)).log 2>&1

CLUSTER_READS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(CLUSTER_DIR)/read_$(mode)_$(corner).txt))

# one session for each mode and corner
define cluster_read_rule
$(CLUSTER_DIR)/read_$(1)_%.txt: $(HANDOFF_DIR)/$(TOP)_$(1)_%.lib flow/cluster_read.tcl \
        $(CLUSTER_DIR)/$(TOP)_cluster_$(1).v $(HANDOFF_DIR)/$(TOP)_$(1)_cluster.sdc
	@$$(call cluster_read,$(1),$$*,$(HANDOFF_DIR)/$(TOP)_$(1)_cluster.sdc,$$@) \
	    || { cat $$@ 2>/dev/null || tail -n 20 $$(basename $$@).log; rm -f $$@; exit 1; }
endef
$(foreach mode,$(VIEW_MODES),$(eval $(call cluster_read_rule,$(mode))))

.PHONY: cluster-read cluster-read-bad
cluster-read: $(CLUSTER_READS)
	@cat $(CLUSTER_READS)

# without the multicycle paths the trace and AHB-Lite groups must miss their budgets
cluster-read-bad: $(HANDOFF_DIR)/$(TOP)_func_SS.lib $(CLUSTER_DIR)/$(TOP)_cluster_func.v $(HANDOFF_DIR)/$(TOP)_func_cluster.sdc flow/cluster_read.tcl
	@mkdir -p $(CLUSTER_DIR)/bad
	@grep -v '^set_multicycle_path' $(HANDOFF_DIR)/$(TOP)_func_cluster.sdc > $(CLUSTER_DIR)/bad/$(TOP)_func_cluster.sdc
	@if $(call cluster_read,func,SS,$(CLUSTER_DIR)/bad/$(TOP)_func_cluster.sdc,$(CLUSTER_DIR)/bad/read_func_SS.txt); then \
	    cat $(CLUSTER_DIR)/bad/read_func_SS.txt; echo "the read passed constraints without the multicycle paths"; exit 1; fi
	@grep -q 'FAIL trace ' $(CLUSTER_DIR)/bad/read_func_SS.txt && grep -q 'FAIL ahb ' $(CLUSTER_DIR)/bad/read_func_SS.txt \
	    || { cat $(CLUSTER_DIR)/bad/read_func_SS.txt; tail -n 5 $(CLUSTER_DIR)/bad/read_func_SS.log; \
	    echo "the trace and AHB-Lite budgets are not reported"; exit 1; }
	@grep 'FAIL' $(CLUSTER_DIR)/bad/read_func_SS.txt
	@echo "constraints without the multicycle paths fail the trace and AHB-Lite budgets as they must"
