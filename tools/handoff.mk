# timing views, constraints and abstract of the final layout, each in a
# router session of its own with one corner loaded
HANDOFF_DIR ?= $(BUILD)/handoff
VIEW_MODES := func shift
VIEW_CORNERS := SS FF
VIEW_INPUTS = $(HANDOFF_LAYOUT)/final.odb $(HANDOFF_LAYOUT)/final.spef flow/views.tcl flow/corners.tcl $(LAYOUT_SDC_INPUTS) constraints/shift.sdc

# the layout of the revision that the hand-off carries
HANDOFF_ENV = $(LAYOUT_ENV) LAYOUT_DIR=$(HANDOFF_LAYOUT)

# view kind, mode, corner
view_run = @mkdir -p $(HANDOFF_DIR)/logs; \
    $(HANDOFF_ENV) SDC_FILES=constraints/$(2).sdc VIEW=$(1) VIEW_MODE=$(2) VIEW_CORNER=$(3) VIEW_DIR=$(HANDOFF_DIR) \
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

# the clocks of the registers that launch and capture every port, and the mean
# arrival of each clock, on the final layout in each mode and corner
CLUSTER_DIR ?= $(HANDOFF_DIR)/cluster
CLUSTER_CASES := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
$(CLUSTER_DIR)/ports_%.csv $(CLUSTER_DIR)/clocks_%.csv: $(VIEW_INPUTS) flow/port_clocks.tcl flow/settings/cluster.tcl
	@mkdir -p $(CLUSTER_DIR)
	@$(HANDOFF_ENV) SDC_FILES=constraints/$(word 1,$(subst _, ,$*)).sdc VIEW_MODE=$(word 1,$(subst _, ,$*)) \
	    VIEW_CORNER=$(word 2,$(subst _, ,$*)) CLUSTER_DIR=$(CLUSTER_DIR) \
	    laypnr -exit -no_init -threads $(LAYOUT_THREADS) flow/port_clocks.tcl > $(CLUSTER_DIR)/port_clocks_$*.log 2>&1 \
	    || { tail -n 20 $(CLUSTER_DIR)/port_clocks_$*.log; rm -f $(CLUSTER_DIR)/ports_$*.csv $(CLUSTER_DIR)/clocks_$*.csv; exit 1; }
	@echo "port clocks of the final layout in $(CLUSTER_DIR)/ports_$*.csv and $(CLUSTER_DIR)/clocks_$*.csv"

# The cluster's read of the block: kind (view or flat), mode, corner, view,
# constraints, the stem of its report, table and log, and the wrapper's wires.
# A read fails on a group outside its budget or without a timed port, and on a
# negative slack.
cluster_read = $(HANDOFF_ENV) CLUSTER_READ=$(1) CLUSTER_MODE=$(2) CLUSTER_CORNER=$(3) CLUSTER_DIR=$(CLUSTER_DIR) \
    CLUSTER_VIEW=$(4) CLUSTER_SDC=$(5) CLUSTER_REPORT=$(6).txt CLUSTER_TABLE=$(6).csv CLUSTER_WIRES=$(7) \
    laypnr -exit -no_init -threads $(LAYOUT_THREADS) flow/cluster_read.tcl > $(6).log 2>&1

# both reads of a mode and corner compared port by port: flat table, view
# table, stem, mode, corner
cluster_compare = python3 flow/cluster_compare.py --flat $(1) --view $(2) --out $(3).csv --report $(3).txt \
    --expected $(CLUSTER_DIR)/expected_$(4).csv --mode $(4) --corner $(5) > $(3).log 2>&1

# The reads run with no wire at the ports and with a wire at every port
# (flow/cluster_wrapper.py), the second in a folder of its own.
CLUSTER_WIRINGS := bare wired
wiring_dir = $(if $(filter wired,$(1)),$(CLUSTER_DIR)/wired,$(CLUSTER_DIR))
wiring_spef = $(CLUSTER_DIR)/$(TOP)_cluster_$(1)$(if $(filter wired,$(2)),_wired).spef

CLUSTER_READ_INPUTS = flow/cluster_read.tcl flow/settings/cluster.tcl flow/common.tcl flow/corners.tcl
# mode, wiring
define cluster_read_rule
$(call wiring_dir,$(2))/view_$(1)_%.csv: $(HANDOFF_DIR)/$(TOP)_$(1)_%.lib $(CLUSTER_READ_INPUTS) $(CLUSTER_DIR)/$(TOP)_cluster_$(1).v \
        $(HANDOFF_DIR)/$(TOP)_$(1)_cluster.sdc $(CLUSTER_DIR)/clocks_$(1)_SS.csv $(CLUSTER_DIR)/clocks_$(1)_%.csv
	@mkdir -p $(call wiring_dir,$(2))
	@$$(call cluster_read,view,$(1),$$*,$$<,$(HANDOFF_DIR)/$(TOP)_$(1)_cluster.sdc,$(call wiring_dir,$(2))/view_$(1)_$$*,$(call wiring_spef,$(1),$(2))) \
	    || { cat $(call wiring_dir,$(2))/view_$(1)_$$*.txt 2>/dev/null || tail -n 20 $(call wiring_dir,$(2))/view_$(1)_$$*.log; rm -f $$@; exit 1; }
$(call wiring_dir,$(2))/flat_$(1)_%.csv: $(HANDOFF_LAYOUT)/final.odb $(CLUSTER_READ_INPUTS) $(CLUSTER_DIR)/$(TOP)_cluster_$(1).v \
        $(HANDOFF_DIR)/$(TOP)_$(1)_cluster.sdc $(CLUSTER_DIR)/clocks_$(1)_SS.csv $(CLUSTER_DIR)/clocks_$(1)_%.csv
	@mkdir -p $(call wiring_dir,$(2))
	@$$(call cluster_read,flat,$(1),$$*,none,$(HANDOFF_DIR)/$(TOP)_$(1)_cluster.sdc,$(call wiring_dir,$(2))/flat_$(1)_$$*,$(call wiring_spef,$(1),$(2))) \
	    || { cat $(call wiring_dir,$(2))/flat_$(1)_$$*.txt 2>/dev/null || tail -n 20 $(call wiring_dir,$(2))/flat_$(1)_$$*.log; rm -f $$@; exit 1; }
$(call wiring_dir,$(2))/compare_$(1)_%.txt: $(call wiring_dir,$(2))/flat_$(1)_%.csv $(call wiring_dir,$(2))/view_$(1)_%.csv \
        $(CLUSTER_DIR)/expected_$(1).csv flow/cluster_compare.py
	@$$(call cluster_compare,$$<,$(call wiring_dir,$(2))/view_$(1)_$$*.csv,$(call wiring_dir,$(2))/compare_$(1)_$$*,$(1),$$*) \
	    || { cat $(call wiring_dir,$(2))/compare_$(1)_$$*.log; rm -f $$@; exit 1; }
endef
$(foreach mode,$(VIEW_MODES),$(foreach wiring,$(CLUSTER_WIRINGS),$(eval $(call cluster_read_rule,$(mode),$(wiring)))))

CLUSTER_COMPARES := $(foreach wiring,$(CLUSTER_WIRINGS),$(foreach case,$(CLUSTER_CASES),$(call wiring_dir,$(wiring))/compare_$(case).txt))
# the tables stay for the record and the failing cases
.SECONDARY: $(foreach mode,$(VIEW_MODES),$(CLUSTER_DIR)/expected_$(mode).csv) \
    $(foreach case,$(CLUSTER_CASES),$(foreach table,clocks ports,$(CLUSTER_DIR)/$(table)_$(case).csv) \
    $(foreach wiring,$(CLUSTER_WIRINGS),$(foreach table,view flat,$(call wiring_dir,$(wiring))/$(table)_$(case).csv)))

.PHONY: cluster-read cluster-read-bad
cluster-read: $(CLUSTER_COMPARES)
	@cat $(foreach wiring,$(CLUSTER_WIRINGS),$(foreach case,$(CLUSTER_CASES),$(call wiring_dir,$(wiring))/view_$(case).txt \
	    $(call wiring_dir,$(wiring))/flat_$(case).txt))
	@for report in $(CLUSTER_COMPARES); do echo "$$report:"; cat $$report; done

# Without the multicycle paths the trace and AHB-Lite groups must miss their
# budgets; a view with one arc 20 ps faster, a view read that lacks a port,
# reads that both lack a group, and a slack that is no number must fail the
# comparison with the flat read.
CLUSTER_BAD := $(CLUSTER_DIR)/bad
cluster-read-bad: $(HANDOFF_DIR)/$(TOP)_func_SS.lib $(CLUSTER_DIR)/$(TOP)_cluster_func.v $(HANDOFF_DIR)/$(TOP)_func_cluster.sdc \
        $(CLUSTER_DIR)/flat_func_SS.csv $(CLUSTER_DIR)/view_func_SS.csv $(CLUSTER_DIR)/clocks_func_SS.csv \
        $(CLUSTER_DIR)/expected_func.csv $(CLUSTER_READ_INPUTS) flow/cluster_compare.py flow/view_fault.py
	@mkdir -p $(CLUSTER_BAD)
	@grep -v '^set_multicycle_path' $(HANDOFF_DIR)/$(TOP)_func_cluster.sdc > $(CLUSTER_BAD)/$(TOP)_func_cluster.sdc
	@if $(call cluster_read,view,func,SS,$(HANDOFF_DIR)/$(TOP)_func_SS.lib,$(CLUSTER_BAD)/$(TOP)_func_cluster.sdc,$(CLUSTER_BAD)/view_func_SS_no_multicycle,$(call wiring_spef,func,bare)); then \
	    cat $(CLUSTER_BAD)/view_func_SS_no_multicycle.txt; echo "the read passed constraints without the multicycle paths"; exit 1; fi
	@grep -q 'FAIL trace ' $(CLUSTER_BAD)/view_func_SS_no_multicycle.txt && grep -q 'FAIL ahb ' $(CLUSTER_BAD)/view_func_SS_no_multicycle.txt \
	    || { cat $(CLUSTER_BAD)/view_func_SS_no_multicycle.txt; tail -n 5 $(CLUSTER_BAD)/view_func_SS_no_multicycle.log; \
	    echo "the trace and AHB-Lite budgets are not reported"; exit 1; }
	@grep 'FAIL' $(CLUSTER_BAD)/view_func_SS_no_multicycle.txt | head -n 4
	@echo "constraints without the multicycle paths fail the trace and AHB-Lite budgets as they must"
	@python3 flow/view_fault.py --liberty $(HANDOFF_DIR)/$(TOP)_func_SS.lib --pin trace_valid --faster 20 \
	    --out $(CLUSTER_BAD)/$(TOP)_func_SS.lib
	@$(call cluster_read,view,func,SS,$(CLUSTER_BAD)/$(TOP)_func_SS.lib,$(HANDOFF_DIR)/$(TOP)_func_cluster.sdc,$(CLUSTER_BAD)/view_func_SS_faster,$(call wiring_spef,func,bare)) \
	    || { tail -n 20 $(CLUSTER_BAD)/view_func_SS_faster.log; echo "the read of the faster view failed"; exit 1; }
	@if $(call cluster_compare,$(CLUSTER_DIR)/flat_func_SS.csv,$(CLUSTER_BAD)/view_func_SS_faster.csv,$(CLUSTER_BAD)/compare_faster,func,SS); then \
	    cat $(CLUSTER_BAD)/compare_faster.log; echo "the comparison passed a view with an arc 20 ps faster"; exit 1; fi
	@grep -q 'FAIL trace outputs: trace_valid setup slack .* optimistic' $(CLUSTER_BAD)/compare_faster.txt \
	    || { cat $(CLUSTER_BAD)/compare_faster.log; echo "the faster arc of trace_valid is not reported"; exit 1; }
	@grep 'FAIL' $(CLUSTER_BAD)/compare_faster.txt | head -n 2
	@echo "a view with the arcs of trace_valid 20 ps faster fails the comparison as it must"
	@grep -v '^view,func,SS,retirement,input,ret3_data\[7\],' $(CLUSTER_DIR)/view_func_SS.csv > $(CLUSTER_BAD)/view_func_SS_lacking.csv
	@if $(call cluster_compare,$(CLUSTER_DIR)/flat_func_SS.csv,$(CLUSTER_BAD)/view_func_SS_lacking.csv,$(CLUSTER_BAD)/compare_lacking,func,SS); then \
	    cat $(CLUSTER_BAD)/compare_lacking.log; echo "the comparison passed a view read without a port"; exit 1; fi
	@grep -qF 'ret3_data[7]: missing from the view read' $(CLUSTER_BAD)/compare_lacking.txt \
	    || { cat $(CLUSTER_BAD)/compare_lacking.log; echo "the port missing from the view read is not reported"; exit 1; }
	@grep 'FAIL' $(CLUSTER_BAD)/compare_lacking.txt | head -n 1
	@echo "a view read without a port fails the comparison as it must"
	@grep -v '^[a-z]*,func,SS,ahb,output,' $(CLUSTER_DIR)/flat_func_SS.csv > $(CLUSTER_BAD)/flat_func_SS_no_group.csv
	@grep -v '^[a-z]*,func,SS,ahb,output,' $(CLUSTER_DIR)/view_func_SS.csv > $(CLUSTER_BAD)/view_func_SS_no_group.csv
	@if $(call cluster_compare,$(CLUSTER_BAD)/flat_func_SS_no_group.csv,$(CLUSTER_BAD)/view_func_SS_no_group.csv,$(CLUSTER_BAD)/compare_no_group,func,SS); then \
	    cat $(CLUSTER_BAD)/compare_no_group.log; echo "the comparison passed reads without the AHB-Lite outputs"; exit 1; fi
	@grep -qF 'ahb_hresp: missing from the flat read' $(CLUSTER_BAD)/compare_no_group.txt \
	    || { cat $(CLUSTER_BAD)/compare_no_group.log; echo "the group missing from both reads is not reported"; exit 1; }
	@echo "reads without the AHB-Lite outputs fail the comparison as they must"
	@sed 's/^\(view,func,SS,trace,output,trace_valid,\)[^,]*,/\1nan,/' $(CLUSTER_DIR)/view_func_SS.csv > $(CLUSTER_BAD)/view_func_SS_nan.csv
	@if $(call cluster_compare,$(CLUSTER_DIR)/flat_func_SS.csv,$(CLUSTER_BAD)/view_func_SS_nan.csv,$(CLUSTER_BAD)/compare_nan,func,SS); then \
	    cat $(CLUSTER_BAD)/compare_nan.log; echo "the comparison passed a slack that is no number"; exit 1; fi
	@grep -q "setup slack 'nan' of trace_valid is no finite number" $(CLUSTER_BAD)/compare_nan.txt \
	    || { cat $(CLUSTER_BAD)/compare_nan.log; echo "the slack that is no number is not reported"; exit 1; }
	@echo "a view read with a slack that is no number fails the comparison as it must"

# Run r20: the views of release 1.2 (written by that release's scripts from
# this layout) read as release 1.2's integration notes had the cluster read
# them, and in steps towards the reads of this release, port by port against
# the flat read (flow/view_study.py). Needs the release's commit in git.
VIEW_STUDY_DIR ?= $(BUILD)/view_study
VIEW_STUDY_RELEASE ?= 3e3d695
.PHONY: view-study
view-study: $(CLUSTER_COMPARES) flow/view_study.py
	@rm -rf $(VIEW_STUDY_DIR) && mkdir -p $(VIEW_STUDY_DIR)/release
	git archive $(VIEW_STUDY_RELEASE) flow constraints | tar -x -C $(VIEW_STUDY_DIR)/release
	@for case in $(CLUSTER_CASES); do mode=$${case%_*}; corner=$${case#*_}; \
	    ( cd $(VIEW_STUDY_DIR)/release && $(LAYOUT_ENV) LAYOUT_DIR=$(abspath $(LAYOUT_DIR)) NETLIST=$(abspath $(LAYOUT_NETLIST)) \
	      ABSTRACT_DIR=$(abspath $(ABSTRACT_DIR)) SDC_FILES=constraints/$$mode.sdc VIEW=liberty VIEW_MODE=$$mode \
	      VIEW_CORNER=$$corner VIEW_DIR=$(abspath $(VIEW_STUDY_DIR))/views \
	      laypnr -exit -no_init -threads $(LAYOUT_THREADS) flow/views.tcl > $(abspath $(VIEW_STUDY_DIR))/views_$$case.log 2>&1 ) \
	    || { tail -n 20 $(VIEW_STUDY_DIR)/views_$$case.log; exit 1; }; done
	python3 $(VIEW_STUDY_DIR)/release/flow/cluster_constraints.py --design $(TOP) --limits signoff/$(TOP).limits.toml \
	    --config signoff/$(TOP).toml --mode func --liberty $(VIEW_STUDY_DIR)/views/$(TOP)_func_SS.lib \
	    --port-clocks $(CLUSTER_DIR)/ports_func_SS.csv --out $(VIEW_STUDY_DIR)/$(TOP)_func_cluster.sdc
	python3 $(VIEW_STUDY_DIR)/release/flow/cluster_constraints.py --design $(TOP) --limits signoff/$(TOP).limits.toml \
	    --config signoff/$(TOP).toml --mode shift --liberty $(VIEW_STUDY_DIR)/views/$(TOP)_shift_SS.lib \
	    --out $(VIEW_STUDY_DIR)/$(TOP)_shift_cluster.sdc
	@for case in $(CLUSTER_CASES); do mode=$${case%_*}; corner=$${case#*_}; \
	    grep -v '^set_timing_derate .*fakeregfile' $(HANDOFF_DIR)/$(TOP)_$${mode}_cluster.sdc \
	        > $(VIEW_STUDY_DIR)/$(TOP)_$${mode}_cluster_no_macro_derate.sdc; \
	    CLUSTER_CLOCKS=ideal $(call cluster_read,view,$$mode,$$corner,$(VIEW_STUDY_DIR)/views/$(TOP)_$${case}.lib,$(VIEW_STUDY_DIR)/$(TOP)_$${mode}_cluster.sdc,$(VIEW_STUDY_DIR)/shipped_$$case,$(call wiring_spef,$$mode,bare)); \
	    CLUSTER_CLOCKS=ideal $(call cluster_read,view,$$mode,$$corner,$(VIEW_STUDY_DIR)/views/$(TOP)_$${case}.lib,$(HANDOFF_DIR)/$(TOP)_$${mode}_cluster.sdc,$(VIEW_STUDY_DIR)/constraints_$$case,$(call wiring_spef,$$mode,bare)); \
	    $(call cluster_read,view,$$mode,$$corner,$(VIEW_STUDY_DIR)/views/$(TOP)_$${case}.lib,$(HANDOFF_DIR)/$(TOP)_$${mode}_cluster.sdc,$(VIEW_STUDY_DIR)/propagated_$$case,$(call wiring_spef,$$mode,bare)); \
	    $(call cluster_read,flat,$$mode,$$corner,none,$(VIEW_STUDY_DIR)/$(TOP)_$${mode}_cluster_no_macro_derate.sdc,$(VIEW_STUDY_DIR)/flat_no_macro_derate_$$case,$(call wiring_spef,$$mode,bare)); \
	    for step in shipped constraints propagated flat_no_macro_derate; do \
	        test -s $(VIEW_STUDY_DIR)/$${step}_$$case.csv || { tail -n 20 $(VIEW_STUDY_DIR)/$${step}_$$case.log; exit 1; }; done; done
	python3 flow/view_study.py --study $(VIEW_STUDY_DIR) --cluster $(CLUSTER_DIR) --cases $(CLUSTER_CASES) \
	    --out $(VIEW_STUDY_DIR)/study.txt
