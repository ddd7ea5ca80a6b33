SCAN_DIR ?= $(BUILD)/scan
SCAN_NETLIST ?= $(LAYOUT_DIR)/6_place.v
SCAN_CHAINS ?= $(LAYOUT_DIR)/scan_chains.txt
SCAN_CELLS := $(SCAN_DIR)/cells
SCAN_SIM_THREADS ?= 4

# the kit's cell views, with a copy for each threshold flavor, and the project's macro model
NETLIST_SIM_FILES = -f $(SCAN_CELLS)/files.f rtl/sim/fakeregfile_128x64.sv
NETLIST_SIM = poppy sim -nospecify --threads $(SCAN_SIM_THREADS)
RTL_SIM = poppy sim --threads $(SCAN_SIM_THREADS)

# a run passes on exit 0 with its pass line last
sim_verdict = code=$$?; last=$$(grep -v -e '^- ' -e '^poppy: ' $(1) | tail -n 1); \
    grep -E 'chain [0-9]+: [0-9]+ registers|PASS|ERROR|unknown|differ' $(1) | tail -n 20; \
    [ $$code -eq 0 ] && [ "$$last" = "$(2)" ]

.PHONY: scan-shift scan-shift-bad power-on power-on-bad

$(SCAN_CELLS)/files.f: tests/scan/cell_models.py
	python3 tests/scan/cell_models.py --platform $(PLATFORM_DIR) --output $(SCAN_CELLS)

$(SCAN_DIR)/chain_lengths.hex: $(SCAN_CHAINS)
	@mkdir -p $(SCAN_DIR)
	awk '$$1 == "chain" { print $$2, $$6 }' $< | sort -n | awk '{ printf "%x\n", $$2 }' > $@
	@test $$(wc -l < $@) -eq 16 || { echo "$< does not list 16 chains"; exit 1; }

# shift through every chain in scan mode and check each at its scan output
scan-shift: $(SCAN_NETLIST) $(SCAN_DIR)/chain_lengths.hex $(SCAN_CELLS)/files.f
	$(NETLIST_SIM) $(NETLIST_SIM_FILES) $(SCAN_NETLIST) tests/scan/scan_shift_tb.sv --top scan_shift_tb \
	    +lengths=$(SCAN_DIR)/chain_lengths.hex > $(SCAN_DIR)/shift.log 2>&1; \
	    $(call sim_verdict,$(SCAN_DIR)/shift.log,SCAN PASS)

# the same run on a copy with one chain cut must fail on that chain alone
scan-shift-bad: $(SCAN_NETLIST) $(SCAN_DIR)/chain_lengths.hex $(SCAN_CELLS)/files.f
	python3 tests/scan/cut_chain.py $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_DIR)/cut_chain.v --chain 5
	$(NETLIST_SIM) $(NETLIST_SIM_FILES) $(SCAN_DIR)/cut_chain.v tests/scan/scan_shift_tb.sv --top scan_shift_tb \
	    +lengths=$(SCAN_DIR)/chain_lengths.hex > $(SCAN_DIR)/shift_bad.log 2>&1; \
	    if $(call sim_verdict,$(SCAN_DIR)/shift_bad.log,SCAN PASS); then echo "a cut chain passed"; exit 1; fi
	@grep -q '^chain 5: shift' $(SCAN_DIR)/shift_bad.log || { echo "chain 5 not reported"; exit 1; }
	@if grep -E '^chain [0-9]+: shift' $(SCAN_DIR)/shift_bad.log | grep -qv '^chain 5:'; then \
	    echo "a chain that was not cut is reported"; exit 1; fi
	@echo "the cut chain fails as it must"

# four-state run from power-on, on the RTL and on the placed netlist, in both release orders;
# POWER_ON_RTL names another revision's RTL without touching RTL_FILES, on which synthesis depends
POWER_ON_ORDERS := minimum debug_first
POWER_ON_RTL ?= $(RTL_FILES)

power-on: $(SCAN_NETLIST) $(SCAN_CELLS)/files.f
	@mkdir -p $(SCAN_DIR)
	@status=0; \
	for order in $(POWER_ON_ORDERS); do \
	    echo "rtl, $$order"; \
	    $(RTL_SIM) $(SIM_MODELS) $(POWER_ON_RTL) tests/scan/power_on_tb.sv --top power_on_tb +order=$$order \
	        > $(SCAN_DIR)/power_on_rtl_$$order.log 2>&1; \
	    $(call sim_verdict,$(SCAN_DIR)/power_on_rtl_$$order.log,POWER-ON PASS) || status=1; \
	    echo "netlist, $$order"; \
	    $(NETLIST_SIM) $(NETLIST_SIM_FILES) $(SCAN_NETLIST) tests/scan/power_on_tb.sv --top power_on_tb +order=$$order \
	        > $(SCAN_DIR)/power_on_netlist_$$order.log 2>&1; \
	    $(call sim_verdict,$(SCAN_DIR)/power_on_netlist_$$order.log,POWER-ON PASS) || status=1; \
	done; \
	exit $$status

# a start without the debug reset must leave a control output unknown
power-on-bad:
	@mkdir -p $(SCAN_DIR)
	$(RTL_SIM) $(SIM_MODELS) $(POWER_ON_RTL) tests/scan/power_on_tb.sv --top power_on_tb +omit=dbg_rst_n \
	    > $(SCAN_DIR)/power_on_bad.log 2>&1; \
	    if $(call sim_verdict,$(SCAN_DIR)/power_on_bad.log,POWER-ON PASS); then echo "a start without reset passed"; exit 1; fi
	@grep -q 'a control output is unknown' $(SCAN_DIR)/power_on_bad.log || { echo "no unknown output reported"; exit 1; }
	@echo "the start without the debug reset fails as it must"
