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
	exit $$status
