# Revision 2 on release 1.3's routed database. Synthesis of the patched RTL
# serves the equivalence proofs and the logic change; the layout stages start
# from release 1.3's final database and touch only what the change needs.
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(shell cat rtl/files.f))
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_ENV = PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DIR=$(ECO_LAYOUT) TOP=$(TOP) NETLIST=$(ECO_NETLIST) \
    SDC_FILES="$(LAYOUT_SDC)" ABSTRACT_DIR=$(ABSTRACT_DIR) CTS_ARGS="$(CTS_ARGS)" EXTRACT_ARGS="$(EXTRACT_ARGS)"

.PHONY: eco eco-synth eco-layout
eco: eco-layout
eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO_RTL_FILES) $(wildcard constraints/*.sdc) tools/synth.tcl
	rm -rf $(ECO_SYNTH_DIR)
	mkdir -p $(ECO_SYNTH_DIR)
	$(SYNTH_ENV) SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)" gatesyn tools/synth.tcl \
	    > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|PROOF-001|^scan flops' $(ECO_SYNTH_DIR)/synth.log

# the logic change, checked by simulation against the resynthesized netlist
$(ECO_LAYOUT)/edits.txt $(ECO_LAYOUT)/scan_chains_tree.txt $(ECO_LAYOUT)/logic_change.csv: flow/eco_logic.py flow/eco_netlist.py eco/$(ECO)/start.md5 \
        $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/scan_chains_tree.txt $(ECO_NETLIST)
	@mkdir -p $(ECO_LAYOUT)/logs
	@cd $(LAYOUT_DIR) && md5sum --quiet -c $(abspath eco/$(ECO)/start.md5) \
	    || { echo "the final layout is not release 1.3's, which the ECO starts from"; exit 1; }
	python3 flow/eco_logic.py --platform $(PLATFORM_DIR) --netlist $(LAYOUT_DIR)/final.v --golden $(ECO_NETLIST) \
	    --chains $(LAYOUT_DIR)/scan_chains_tree.txt --edits $(ECO_LAYOUT)/edits.txt \
	    --chains-out $(ECO_LAYOUT)/scan_chains_tree.txt --record $(ECO_LAYOUT)/logic_change.csv \
	    --differences $(ECO_LAYOUT)/logic_differences.txt > $(ECO_LAYOUT)/logs/logic.log 2>&1 \
	    || { tail -n 30 $(ECO_LAYOUT)/logs/logic.log; rm -f $(ECO_LAYOUT)/edits.txt; exit 1; }
	cat $(ECO_LAYOUT)/logs/logic.log

# A stage runs again only when the content of its inputs or settings changes.
define eco_stage
$(ECO_LAYOUT)/$(1).sum: $(ROUTE_COMMON) flow/eco_place.tcl flow/$(2).tcl $(3) layout-always
	@mkdir -p $(ECO_LAYOUT)/logs
	@{ sha256sum $(ROUTE_COMMON) flow/eco_place.tcl flow/$(2).tcl $(3); echo "$(CTS_ARGS) $(EXTRACT_ARGS) $(4)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(ECO_LAYOUT)/$(1).odb: $(ECO_LAYOUT)/$(1).sum
	$(ECO_ENV) $(4) laypnr -exit -no_init -threads $(LAYOUT_THREADS) flow/$(2).tcl \
	    > $(ECO_LAYOUT)/logs/$(1).log 2>&1 || { tail -n 30 $(ECO_LAYOUT)/logs/$(1).log; rm -f $$@; exit 1; }
endef

$(eval $(call eco_stage,1_logic,eco_logic,$(ECO_LAYOUT)/edits.txt $(LAYOUT_DIR)/final.odb,\
    ECO_START=$(LAYOUT_DIR)/final.odb ECO_EDITS=$(ECO_LAYOUT)/edits.txt))
$(eval $(call eco_stage,2_route,eco_route,flow/settings/cts.tcl flow/settings/route.tcl $(LAYOUT_SDC_INPUTS) $(ECO_LAYOUT)/1_logic.odb,\
    ECO_FROM=1_logic ECO_STAGE=2_route ECO_NETS=touched_nets.txt))

# setup and hold on the extracted routed ECO, then hold in shift mode
$(eval $(call eco_stage,3_repair_func,eco_repair,flow/settings/cts.tcl flow/settings/route.tcl flow/settings/eco.tcl $(LAYOUT_SDC_INPUTS) $(ECO_LAYOUT)/2_route.odb,\
    ECO_MODE=func ECO_FROM=2_route ECO_STAGE=3_repair_func))
$(eval $(call eco_stage,4_repair_shift,eco_repair,flow/settings/cts.tcl flow/settings/route.tcl flow/settings/eco.tcl $(SHIFT_SDC_INPUTS) $(ECO_LAYOUT)/3_repair_func.odb,\
    SDC_FILES=constraints/shift.sdc ECO_MODE=shift ECO_FROM=3_repair_func ECO_STAGE=4_repair_shift))
$(eval $(call eco_stage,final,eco_finish,flow/settings/cts.tcl $(LAYOUT_SDC_INPUTS) $(ECO_LAYOUT)/4_repair_shift.odb,ECO_FROM=4_repair_shift))

$(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.v $(ECO_LAYOUT)/final.spef: $(ECO_LAYOUT)/final.odb ;

$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/final.odb flow/stream_gds.py
	klayout -zz -r flow/stream_gds.py -rd platform_dir=$(PLATFORM_DIR) -rd abstract_dir=$(ABSTRACT_DIR) -rd macros=fakeregfile_128x64 \
	    -rd def_file=$(ECO_LAYOUT)/final.def -rd gds_file=$(ECO_LAYOUT)/final.part.gds > $(ECO_LAYOUT)/logs/gds.log 2>&1 \
	    || { tail -n 20 $(ECO_LAYOUT)/logs/gds.log; rm -f $(ECO_LAYOUT)/final.part.gds; exit 1; }
	mv $(ECO_LAYOUT)/final.part.gds $@
	tail -n 1 $(ECO_LAYOUT)/logs/gds.log

eco-layout: $(ECO_LAYOUT)/final.gds

# Worst setup and hold through the changed cones and at the 100 worst ends
# outside them, on release 1.3's layout and on the ECO's, each mode alone.
ECO_PATHS_DIR := $(ECO_LAYOUT)/reports/paths
eco_paths_run = $(ECO_ENV) SDC_FILES=constraints/$(3).sdc DB=$(1)/final.odb SPEF=$(1)/final.spef MODE=$(3) \
    OUT=$(ECO_PATHS_DIR)/$(2)_$(3).csv laypnr -exit -no_init -threads $(LAYOUT_THREADS) flow/eco_paths.tcl \
    > $(ECO_PATHS_DIR)/$(2)_$(3).log 2>&1 || { tail -n 20 $(ECO_PATHS_DIR)/$(2)_$(3).log; exit 1; }

.PHONY: eco-paths
eco-paths: $(ECO_LAYOUT)/final.odb $(LAYOUT_DIR)/final.odb flow/eco_paths.tcl flow/eco_paths.py
	@mkdir -p $(ECO_PATHS_DIR)
	@for mode in func shift; do \
	    $(call eco_paths_run,$(LAYOUT_DIR),before,$$mode); \
	    $(call eco_paths_run,$(ECO_LAYOUT),after,$$mode); \
	done
	python3 flow/eco_paths.py --before $(ECO_PATHS_DIR)/before_*.csv --after $(ECO_PATHS_DIR)/after_*.csv \
	    | tee $(ECO_PATHS_DIR)/summary.txt

# the routed ECO with the supply layers above M7 hidden
.PHONY: eco-picture
eco-picture: $(ECO_LAYOUT)/final.png
$(ECO_LAYOUT)/final.png: $(ECO_LAYOUT)/final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) ABSTRACT_DIR=$(ABSTRACT_DIR) DEF=$(ECO_LAYOUT)/final.def \
	    IMAGE=$@ HIDDEN_LAYERS="M8 M9 V7 V8" RESOLUTION=0.25 \
	    openroad -exit -no_init -threads $(LAYOUT_THREADS) flow/picture.tcl > $(ECO_LAYOUT)/logs/routed_picture.log 2>&1 \
	    || { tail -n 20 $(ECO_LAYOUT)/logs/routed_picture.log; rm -f $@; exit 1; }

# the logic change checked against revision 1's netlist must fail
.PHONY: eco-logic-bad
eco-logic-bad: flow/eco_logic.py flow/eco_netlist.py $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/scan_chains_tree.txt $(SYNTH_NETLIST)
	@mkdir -p $(ECO_LAYOUT)/bad
	@if python3 flow/eco_logic.py --platform $(PLATFORM_DIR) --netlist $(LAYOUT_DIR)/final.v --golden $(SYNTH_NETLIST) \
	    --chains $(LAYOUT_DIR)/scan_chains_tree.txt --edits $(ECO_LAYOUT)/bad/edits.txt \
	    --chains-out $(ECO_LAYOUT)/bad/scan_chains_tree.txt --record $(ECO_LAYOUT)/bad/logic_change.csv \
	    --differences $(ECO_LAYOUT)/bad/differences.txt > $(ECO_LAYOUT)/bad/logic.log 2>&1; then \
	  cat $(ECO_LAYOUT)/bad/logic.log; echo "the change passed against revision 1"; exit 1; fi
	@grep -q 'differs from the golden netlist' $(ECO_LAYOUT)/bad/logic.log || { cat $(ECO_LAYOUT)/bad/logic.log; exit 1; }
	@head -n 1 $(ECO_LAYOUT)/bad/logic.log
	@echo "the edited netlist differs from revision 1's at $$(wc -l < $(ECO_LAYOUT)/bad/differences.txt) inputs, as it must"
