BUILD ?= build
TOP := cobh_dte
LAYOUT_DIR ?= $(BUILD)/layout

# revision 2, an ECO on release 1.3's layout, and the revision that the hand-off carries
ECO := range_exclude
ECO_DIR := $(BUILD)/eco/$(ECO)
ECO_SRC := $(ECO_DIR)/src
ECO_LAYOUT := $(ECO_DIR)/layout
REVISION ?= 2
HANDOFF_LAYOUT := $(if $(filter 1,$(REVISION)),$(LAYOUT_DIR),$(ECO_LAYOUT))
HANDOFF_DIR ?= $(BUILD)/handoff$(if $(filter 1,$(REVISION)),_revision1)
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

# Revision 2's function checks on its patched copy. Its coverage and mutant
# checks take about 20 minutes, so CI leaves them to make signoff.
ECO_FUNCTION_CHECKS ?= lock,design,bench
.PHONY: signoff-function-eco
signoff-function-eco: $(ECO_STAMP)
	signoff run signoff/$(TOP)_$(ECO).toml -j $(THREADS) --only $(ECO_FUNCTION_CHECKS) --out $(BUILD)/signoff/function_$(ECO)

ci: model-test signoff-function place equivalence equivalence-layout signoff-early plan-check plan-check-bad scan-shift scan-shift-bad bench-checks-bad bench-seeds skid-proof skid-proof-bad \
    eco-model-test signoff-function-eco

# The whole sign-off from a clean checkout: release 1.3's layout with the
# sign-off command, and beside it revision 2's ECO with its own configuration
# and the project's checks on the ECO layout. Every step runs, and any
# failure fails the target. RECORD=--record renews runs/signoff.csv from both
# runs, each of which writes the rows of its own configuration.
RECORD ?=
SIGNOFF_ECO := signoff run signoff/$(TOP)_$(ECO).toml -j $(THREADS)
.PHONY: signoff eco-checks
signoff: $(LAYOUT_DIR)/final.gds
	@mkdir -p $(BUILD)/signoff
	@status=0; \
	( $(SIGNOFF) $(RECORD) --out $(BUILD)/signoff/$(TOP) > $(BUILD)/signoff/$(TOP).log 2>&1 ) & release=$$!; \
	$(MAKE) $(ECO_CHECK_MAKEFLAGS) $(ECO_LAYOUT)/final.gds || status=1; \
	$(SIGNOFF_ECO) $(RECORD) --out $(BUILD)/signoff/$(TOP)_$(ECO) || status=1; \
	$(MAKE) $(ECO_CHECK_MAKEFLAGS) eco-checks || status=1; \
	wait $$release || status=1; \
	cat $(BUILD)/signoff/$(TOP).log; \
	( cd $(LAYOUT_DIR) && md5sum --quiet -c $(abspath eco/$(ECO)/start.md5) ) \
	    && echo "release 1.3's final DEF and netlist kept their checksums" \
	    || { echo "release 1.3's final DEF or netlist changed during the run"; status=1; }; \
	exit $$status

# the project's own checks on revision 2's layout, each with its failing case
ECO_CHECK_DIR := $(ECO_DIR)/checks
# Options for the inner runs. Release 1.3's synthesized netlist and final
# layout are never remade by them: release 1.3's sign-off reads those files
# in the background meanwhile, and the ECO starts from them.
RELEASE_KEPT = $(SYNTH_NETLIST) $(addprefix $(LAYOUT_DIR)/,final.odb final.def final.v final.spef final.gds scan_chains_tree.txt)
ECO_CHECK_MAKEFLAGS ?= $(addprefix -o ,$(RELEASE_KEPT))
eco-checks: $(ECO_LAYOUT)/final.gds $(ECO_STAMP)
	@status=0; \
	$(MAKE) $(ECO_CHECK_MAKEFLAGS) scan-shift scan-shift-bad SCAN_NETLIST=$(ECO_LAYOUT)/final.v SCAN_CHAINS=$(ECO_LAYOUT)/scan_chains_tree.txt \
	    SCAN_DIR=$(ECO_CHECK_DIR)/scan || status=1; \
	$(MAKE) $(ECO_CHECK_MAKEFLAGS) power-on power-on-bad SCAN_NETLIST=$(ECO_LAYOUT)/final.v SCAN_DIR=$(ECO_CHECK_DIR)/scan \
	    POWER_ON_RTL="$(ECO_RTL_FILES)" || status=1; \
	$(MAKE) $(ECO_CHECK_MAKEFLAGS) clock-report clock-report-bad CLOCK_DB=$(ECO_LAYOUT)/final.odb CLOCK_SPEF=$(ECO_LAYOUT)/final.spef \
	    CLOCK_DIR=$(ECO_CHECK_DIR)/clock || status=1; \
	$(PLAN_CHECK) $(ECO_LAYOUT)/final.def || status=1; \
	$(MAKE) $(ECO_CHECK_MAKEFLAGS) plan-check-bad || status=1; \
	$(MAKE) $(ECO_CHECK_MAKEFLAGS) handoff handoff-check-bad REVISION=2 || status=1; \
	$(MAKE) $(ECO_CHECK_MAKEFLAGS) eco-bench eco-bench-bad eco-logic-bad eco-paths || status=1; \
	$(MAKE) $(ECO_CHECK_MAKEFLAGS) drc-unsampled drc-unsampled-bad DRC_LAYOUT=$(ECO_LAYOUT) DRC_CUT_DIR=$(ECO_CHECK_DIR)/drc_unsampled || status=1; \
	exit $$status

# Revision 2 is a patch on a copy of the sources under build/, so that the
# sources of revision 1 keep building release 1.3. The copy is refreshed by
# content, so that what follows it is redone only when the patch changes.
ECO_PATCHES := $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_COPIED := Makefile tools rtl tb model tests constraints design.json
ECO_STAMP := $(ECO_DIR)/sources.stamp
ECO_BENCH_RUNS = $(BENCH_RUNS) range_exclude

.PHONY: eco-source eco-bench eco-model-test
eco-source: $(ECO_STAMP)

$(ECO_STAMP): $(ECO_PATCHES) eco/relocate_design.py $(shell find $(ECO_COPIED) -type f -not -path '*/__pycache__/*')
	@rm -rf $(ECO_DIR)/src.new && mkdir -p $(ECO_DIR)/src.new $(ECO_SRC)
	@cp -r $(ECO_COPIED) $(ECO_DIR)/src.new/
	@for patch in $(ECO_PATCHES); do \
	  patch -s -p1 -d $(ECO_DIR)/src.new < $$patch || { echo "$$patch does not apply"; exit 1; }; done
	@find $(ECO_DIR)/src.new -name '*.orig' -delete
	@rsync -rc --delete --exclude /build $(ECO_DIR)/src.new/ $(ECO_SRC)/
	@rm -rf $(ECO_DIR)/src.new
	@python3 eco/relocate_design.py $(ECO_SRC)/design.json --prefix $(ECO_SRC) --out $(ECO_DIR)/design.json.new
	@if cmp -s $(ECO_DIR)/design.json.new $(ECO_DIR)/design.json; then rm $(ECO_DIR)/design.json.new; \
	  else mv $(ECO_DIR)/design.json.new $(ECO_DIR)/design.json; fi
	@touch $@
	@echo "revision 2 sources in $(ECO_SRC), patched by $(ECO_PATCHES)"

# the copy's files change only when their content does
$(addprefix $(ECO_SRC)/,$(shell cat rtl/files.f)) $(ECO_DIR)/design.json: $(ECO_STAMP) ;

eco-bench: eco-source
	$(MAKE) -C $(ECO_SRC) bench BENCH_RUNS="$(ECO_BENCH_RUNS)" THREADS=$(THREADS)

eco-model-test: eco-source
	cd $(ECO_SRC) && python3 -m pytest -q tests/model

# revision 2's faults, each applied to the patched RTL, must fail their runs with their messages
.PHONY: eco-bench-bad
eco-bench-bad: eco-source
	$(MAKE) -C $(ECO_SRC) bench-checks-bad BENCH_FAULTS="$(abspath $(wildcard eco/$(ECO)/faults/*.patch))" THREADS=$(THREADS)

include tools/eco.mk

# hand-off to the cluster: GDS, abstract, netlist, SPEF, constraints and timing
# views of both modes, the cluster's constraints for the block's ports, and the
# pin placement, checked against the final layout and read through a wrapper
.PHONY: handoff handoff-check-bad
HANDOFF_COPIES := $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP).spef
CLUSTER_FILES := $(foreach mode,$(VIEW_MODES),$(HANDOFF_DIR)/$(TOP)_$(mode)_cluster.sdc)
VIEW_CHECK = python3 flow/check_views.py --design $(TOP) --def $(HANDOFF_LAYOUT)/final.def \
    --lef $(HANDOFF_DIR)/$(TOP).lef --netlist $(HANDOFF_DIR)/$(TOP).v \
    --clock func core_clk --clock shift scan_clk --corners FF SS \
    --untimed core_clk scan_clk scan_en scan_mode ahb_hmastlock 'ahb_hburst*' 'ahb_hprot*' 'ahb_htrans[0]'
# the ports without arcs are the other mode's clock, the test controls held by
# case analysis, and the AHB-Lite inputs that the slave ignores
VIEW_LIBERTY = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS), \
    --liberty $(mode) $(corner) $(HANDOFF_DIR)/$(TOP)_$(mode)_$(corner).lib))
# mode, the block's constraints and the cluster's
cluster_check = --cluster $(1) $(HANDOFF_DIR)/$(TOP)_$(1).sdc $(2)

$(HANDOFF_DIR)/$(TOP).gds: $(HANDOFF_LAYOUT)/final.gds
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@
$(HANDOFF_DIR)/$(TOP).v: $(HANDOFF_LAYOUT)/final.odb
	@mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_LAYOUT)/final.v $@
$(HANDOFF_DIR)/$(TOP).spef: $(HANDOFF_LAYOUT)/final.odb
	@mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_LAYOUT)/final.spef $@
$(HANDOFF_DIR)/$(TOP)_pins.csv: $(HANDOFF_LAYOUT)/final.odb flow/pin_table.py
	@mkdir -p $(HANDOFF_DIR)
	python3 flow/pin_table.py $(HANDOFF_LAYOUT)/final.def --out $@

# the cluster's constraints for the block's ports, the functional ones only
# where the layout shows each divided port on its own clock
CLUSTER_CONSTRAINTS = python3 flow/cluster_constraints.py --design $(TOP) \
    --limits signoff/$(TOP).limits.toml --config signoff/$(TOP).toml
CLUSTER_SOURCES := flow/cluster_constraints.py flow/check_views.py signoff/$(TOP).limits.toml signoff/$(TOP).toml
$(HANDOFF_DIR)/$(TOP)_func_cluster.sdc: $(CLUSTER_SOURCES) $(HANDOFF_DIR)/$(TOP)_func_SS.lib $(CLUSTER_DIR)/ports_func_SS.csv
	$(CLUSTER_CONSTRAINTS) --mode func --liberty $(HANDOFF_DIR)/$(TOP)_func_SS.lib \
	    --port-clocks $(CLUSTER_DIR)/ports_func_SS.csv --out $@
$(HANDOFF_DIR)/$(TOP)_shift_cluster.sdc: $(CLUSTER_SOURCES) $(HANDOFF_DIR)/$(TOP)_shift_SS.lib
	$(CLUSTER_CONSTRAINTS) --mode shift --liberty $(HANDOFF_DIR)/$(TOP)_shift_SS.lib --out $@

# the wrapper that reads each view as the cluster would, with no wire at its
# ports and with 100 ohms and 20 fF at each
$(CLUSTER_DIR)/$(TOP)_cluster_%.v $(CLUSTER_DIR)/groups_%.tcl $(CLUSTER_DIR)/expected_%.csv $(CLUSTER_DIR)/$(TOP)_cluster_%.spef \
        $(CLUSTER_DIR)/$(TOP)_cluster_%_wired.spef: $(CLUSTER_SOURCES) flow/cluster_wrapper.py $(HANDOFF_DIR)/$(TOP)_%_SS.lib
	@mkdir -p $(CLUSTER_DIR)
	python3 flow/cluster_wrapper.py --mode $* --design $(TOP) --liberty $(HANDOFF_DIR)/$(TOP)_$*_SS.lib \
	    --limits signoff/$(TOP).limits.toml --config signoff/$(TOP).toml \
	    --netlist $(CLUSTER_DIR)/$(TOP)_cluster_$*.v --groups $(CLUSTER_DIR)/groups_$*.tcl --expected $(CLUSTER_DIR)/expected_$*.csv \
	    --spef $(CLUSTER_DIR)/$(TOP)_cluster_$*.spef --wired-spef $(CLUSTER_DIR)/$(TOP)_cluster_$*_wired.spef \
	    --wire-ohms 100 --wire-ff 20

handoff: $(HANDOFF_VIEWS) $(HANDOFF_COPIES) $(HANDOFF_DIR)/$(TOP)_pins.csv $(CLUSTER_FILES) cluster-read
	$(VIEW_CHECK) $(VIEW_LIBERTY) $(foreach mode,$(VIEW_MODES),$(call cluster_check,$(mode),$(HANDOFF_DIR)/$(TOP)_$(mode)_cluster.sdc))

# The check must fail where the fast views carry the slow corner's delays, and
# where the cluster's file lacks the quarter_clk clock and the hold multicycle
# path of trace_ready; the wrapper read must fail without the multicycle paths.
handoff-check-bad: $(HANDOFF_VIEWS) $(HANDOFF_COPIES) $(CLUSTER_FILES) cluster-read-bad
	@mkdir -p $(CLUSTER_DIR)/bad
	@grep -v -e '^create_generated_clock -name quarter_clk' -e '^set_multicycle_path -hold -end 1 ' \
	    $(HANDOFF_DIR)/$(TOP)_func_cluster.sdc > $(CLUSTER_DIR)/bad/$(TOP)_func_cluster_lacking.sdc
	@if $(VIEW_CHECK) $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS), \
	    --liberty $(mode) $(corner) $(HANDOFF_DIR)/$(TOP)_$(mode)_SS.lib)) \
	    $(call cluster_check,func,$(CLUSTER_DIR)/bad/$(TOP)_func_cluster_lacking.sdc) \
	    > $(HANDOFF_DIR)/check_bad.log 2>&1; then \
	    cat $(HANDOFF_DIR)/check_bad.log; echo "the check passed bad views and a bad cluster file"; exit 1; fi
	@for fault in 'FF not faster than SS' 'no generated clock quarter_clk' \
	    'input trace_ready on half_clk has no hold -end 1 multicycle path'; do \
	    grep -qF "$$fault" $(HANDOFF_DIR)/check_bad.log || { cat $(HANDOFF_DIR)/check_bad.log; \
	    echo "not reported: $$fault"; exit 1; }; done
	@grep 'FAIL' $(HANDOFF_DIR)/check_bad.log | grep -v 'not faster' | head -n 3
	@grep 'FAIL' $(HANDOFF_DIR)/check_bad.log | grep 'not faster' | head -n 2
	@echo "fast views with slow delays and a cluster file without a divided clock and a phase fail as they must"

# The skid's empty flag in the ingress's pending flag is covered by the
# dictionary's and queue's busy terms: a k-induction proof at each accepted skid
# depth, which must fail without the queue's term.
FORMAL_DIR := $(BUILD)/formal
FORMAL_RTL := rtl/dte_pkg.sv rtl/dte_ingress.sv rtl/dte_dict.sv rtl/dte_queue.sv tests/formal/skid_busy.sv
SKID_DEPTHS := 1 2 3 4

define skid_proof_sby
[options]
mode prove
depth 12

[engines]
smtbmc z3

[script]
read_slang --top skid_busy -G SKID_DEPTH=$(1) -G QUEUE_TERM=$(2) $(notdir $(FORMAL_RTL))
prep -top skid_busy

[files]
$(foreach file,$(FORMAL_RTL),$(abspath $(file))
)
endef

.PHONY: skid-proof skid-proof-bad
skid-proof:
	@mkdir -p $(FORMAL_DIR)
	@status=0; \
	for depth in $(SKID_DEPTHS); do \
	  $(MAKE) --no-print-directory -s $(FORMAL_DIR)/skid_$$depth.sby SKID_PROOF_DEPTH=$$depth SKID_PROOF_QUEUE=1; \
	  sby -f $(FORMAL_DIR)/skid_$$depth.sby > $(FORMAL_DIR)/skid_$$depth.log 2>&1; \
	  if grep -q 'DONE (PASS' $(FORMAL_DIR)/skid_$$depth.log; then echo "skid depth $$depth: proved"; \
	  else echo "skid depth $$depth: not proved"; tail -n 5 $(FORMAL_DIR)/skid_$$depth.log; status=1; fi; \
	done; \
	exit $$status

skid-proof-bad:
	@mkdir -p $(FORMAL_DIR)
	@$(MAKE) --no-print-directory -s $(FORMAL_DIR)/skid_bad.sby SKID_PROOF_DEPTH=1 SKID_PROOF_QUEUE=0
	@sby -f $(FORMAL_DIR)/skid_bad.sby > $(FORMAL_DIR)/skid_bad.log 2>&1; \
	if grep -q 'DONE (FAIL' $(FORMAL_DIR)/skid_bad.log; then grep 'failed assertion' $(FORMAL_DIR)/skid_bad.log | head -n 1; \
	  echo "without the queue's busy term the proof fails, as it must"; \
	else echo "the proof did not fail without the queue's busy term"; tail -n 5 $(FORMAL_DIR)/skid_bad.log; exit 1; fi

$(FORMAL_DIR)/%.sby: FORCE
	$(file >$@,$(call skid_proof_sby,$(SKID_PROOF_DEPTH),$(SKID_PROOF_QUEUE)))

.PHONY: FORCE
FORCE:

# Windows that no draw of sign-off's sampled DRC reached (run r12): each is cut
# from the final GDS as sign-off cuts its windows and run through the kit's
# deck, and a rule that marks one of them must also mark a window that sign-off
# drew and passed. The failing case adds M3 wires below the minimum width.
DRC_UNSAMPLED ?= 1.7 1.8 2.6 2.7 2.9 2.10 2.11 6.7 6.8 6.9 6.10 6.11 10.6 10.7 10.8 10.9 10.10 10.11 14.6 14.8 14.10 18.9 18.11
DRC_PASSED ?= 1.9 1.12 2.5 2.12 3.4 6.5 6.12 9.7 10.5 10.12 14.7 14.12 17.10 18.10
DRC_DECK := $(PLATFORM_DIR)/drc/asap7.lydrc
PYTHON_EXE ?= python3
DRC_CUT_DIR := $(BUILD)/drc_unsampled
DRC_LAYOUT ?= $(LAYOUT_DIR)

define drc_windows
	@rm -rf $(2) && mkdir -p $(2)
	$(PYTHON_EXE) flow/drc_cut.py $(3) $(DRC_LAYOUT)/final.gds $(DRC_LAYOUT)/final.def $(2) $(1) > $(2)/cut.log
	@for window in $(1); do echo $$window; done | tr . _ | xargs -P $(THREADS) -I{} sh -c \
	  'klayout -b -r $(DRC_DECK) -rd in_gds=$(abspath $(2))/window_{}.gds -rd report_file=$(abspath $(2))/window_{}.lyrdb > $(2)/window_{}.log 2>&1'
endef

.PHONY: drc-unsampled drc-unsampled-bad
drc-unsampled:
	$(call drc_windows,$(DRC_PASSED),$(DRC_CUT_DIR)/passed,)
	$(call drc_windows,$(DRC_UNSAMPLED),$(DRC_CUT_DIR)/unsampled,)
	$(PYTHON_EXE) flow/drc_compare.py --def $(DRC_LAYOUT)/final.def --checked $(DRC_CUT_DIR)/passed/*.lyrdb \
	    --unchecked $(foreach window,$(DRC_UNSAMPLED),$(DRC_CUT_DIR)/unsampled/window_$(subst .,_,$(window)).lyrdb)

drc-unsampled-bad: drc-unsampled
	$(call drc_windows,$(firstword $(DRC_UNSAMPLED)),$(DRC_CUT_DIR)/bad,--defect)
	@if $(PYTHON_EXE) flow/drc_compare.py --def $(DRC_LAYOUT)/final.def --checked $(DRC_CUT_DIR)/passed/*.lyrdb \
	    --unchecked $(DRC_CUT_DIR)/bad/*.lyrdb > $(DRC_CUT_DIR)/bad/compare.log 2>&1; then \
	  cat $(DRC_CUT_DIR)/bad/compare.log; echo "M3 wires below the minimum width passed"; exit 1; fi
	@grep FAIL $(DRC_CUT_DIR)/bad/compare.log
	@echo "M3 wires below the minimum width fail, as they must"
