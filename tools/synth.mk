SYNTH_DIR ?= $(BUILD)/synth
SYNTH_THREADS ?= 8
SYNTH_VT ?= LVT RVT
SKID_DEPTH ?=
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

SYNTH_ENV = SYNTH_DIR=$(SYNTH_DIR) TOP=$(TOP) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(SYNTH_THREADS) \
    SYNTH_VT="$(SYNTH_VT)" SKID_DEPTH=$(SKID_DEPTH) SDC_FILE=constraints/func.sdc RTL_FILES="$(RTL_FILES)"

.PHONY: synth equivalence

synth: $(SYNTH_DIR)/cell_count.txt

$(SYNTH_NETLIST): $(RTL_FILES) $(wildcard constraints/*.sdc) tools/synth.tcl tools/synth.mk
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_ENV) gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|PROOF-001|^scan flops' $(SYNTH_DIR)/synth.log

$(SYNTH_DIR)/cell_count.txt: $(SYNTH_NETLIST)
	$(SYNTH_ENV) gatesyn tools/synth.tcl report > $(SYNTH_DIR)/report.log 2>&1 || { tail -20 $(SYNTH_DIR)/report.log; exit 1; }
	cat $@

# equivalence of a netlist (the synthesized one unless EQ_NETLIST names another) with the RTL
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_DIR := $(BUILD)/eqcheck
EQ_LIBERTY := $(foreach vt,LVT RVT SLVT,$(foreach group,SEQ INVBUF AO OA SIMPLE, \
    $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
    $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
comma := ,
quoted_list = $(subst ' ','$(comma) ',$(patsubst %,'%',$(strip $(1))))

# cells without a function in a layout netlist, such as taps, are named here
EQ_IGNORED_CELLS ?=

# the checker refuses inputs in its working folder and paths through links, so it runs in the
# real folder with its inputs one level below
equivalence: $(EQ_NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/inputs
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(EQ_LIBERTY)) --remove-port scan_out \
	    --findings $(EQ_DIR)/inputs/findings.txt -o $(EQ_DIR)/inputs/reference.v $(RTL_FILES) > $(EQ_DIR)/reference.log 2>&1 \
	    || { tail -20 $(EQ_DIR)/reference.log; exit 1; }
	python3 tools/remove_port.py $(EQ_NETLIST) $(EQ_DIR)/inputs/netlist.v $(TOP) scan_out
	if [ -d $(SYNTH_DIR)/stages ]; then cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/inputs/stages; fi
	@sed -e 's|@TOP@|$(TOP)|g' -e 's|@THREADS@|$(THREADS)|' -e "s|@LIBERTY@|$(call quoted_list,$(EQ_LIBERTY))|" \
	    -e "s|@HINTS@|$(if $(wildcard $(SYNTH_DIR)/stages),'inputs/stages')|" \
	    -e "$(if $(EQ_IGNORED_CELLS),s|@IGNORED@|$(call quoted_list,$(EQ_IGNORED_CELLS))|,/@IGNORED@/d)" \
	    tools/eqcheck.yaml > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	    grep -E 'Verdict' run.log; exit $$status

# a layout netlist against the synthesized one, register by register: placement repair
# only sizes and buffers, so the proof is short, and with the proof above it ties the
# layout to the RTL
EQ_LAYOUT_NETLIST ?= $(BUILD)/layout/6_place.v
EQ_LAYOUT_DIR := $(BUILD)/eqcheck_layout
EQ_LIBERTY_LIST = $(call quoted_list,$(EQ_LIBERTY))

# the scan stitching adds lockup latches that the synthesized netlist lacks, and the checker
# refuses a register without a partner. They drive scan inputs alone, which scan_en held low
# hides, so each becomes a wire from D to Q in the copy of the candidate.
EQ_LOCKUP_LATCHES ?= scan_lockup_.*

.PHONY: equivalence-layout
equivalence-layout: $(EQ_LAYOUT_NETLIST) $(SYNTH_NETLIST)
	rm -rf $(EQ_LAYOUT_DIR)
	mkdir -p $(EQ_LAYOUT_DIR)/inputs
	python3 tools/remove_port.py $(SYNTH_NETLIST) $(EQ_LAYOUT_DIR)/inputs/golden.v $(TOP) scan_out
	python3 tools/remove_port.py $(EQ_LAYOUT_NETLIST) $(EQ_LAYOUT_DIR)/inputs/candidate.v $(TOP) scan_out
	python3 tools/bypass_lockups.py $(EQ_LAYOUT_DIR)/inputs/candidate.v $(EQ_LAYOUT_DIR)/inputs/candidate.v '$(EQ_LOCKUP_LATCHES)'
	printf '%s\n' "input_paths: ['inputs/golden.v', 'inputs/candidate.v']" \
	    "verilog_design1_top: '$(TOP)'" "verilog_design2_top: '$(TOP)'" \
	    "liberty_files: [$(EQ_LIBERTY_LIST)]" "registers: paired" "clock: ['core_clk', 'scan_clk']" \
	    "constants: {scan_en: 0}" "control_rule: off" "threads: $(SYNTH_THREADS)" "budget_wall_s: 1200" \
	    "report_json: 'report.json'" "log_file: 'eqcheck.log'" > $(EQ_LAYOUT_DIR)/job.yaml
	cd $$(realpath $(EQ_LAYOUT_DIR)) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	    grep -E 'Verdict' run.log; exit $$status
