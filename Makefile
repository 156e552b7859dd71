# Kanab-KGEN build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

BUILD := build
SIGNOFF_CONFIG := signoff/kgen.toml
SIGNOFF_CORES ?= 4

include tools/tools.mk
include flow/stamps.mk
include flow/flow.mk
include flow/backend.mk

# RTL as design.json lists it
DESIGN_LIST = import json; design = json.load(open("design.json"))
RTL_FILES := $(shell python3 -c '$(DESIGN_LIST); print(" ".join(design["files"]))' 2>/dev/null)
RTL_INCLUDES := $(shell python3 -c '$(DESIGN_LIST); print(" ".join(design.get("inc") or []))' 2>/dev/null)

# synthesis
# LANES "-" keeps the RTL default. A study of another lane count goes to its own folder, as in
#   make synth LANES=6 SYN_DIR=build/syn/lanes6
SYN_DIR ?= $(BUILD)/syn
LANES ?= -
SYNTH_SDC := constraints/func.sdc
SYNTH_INPUTS = $(wildcard design.json) $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl tools/tools.mk

.PHONY: all synth early bench ci signoff clean-syn FORCE

all: finish views

synth: $(SYN_DIR)/kgen.v

# The stamp holds the hashes of every input, so synthesis runs again only when their content,
# the lane count or the tool's version changes, whatever the files' dates say.
$(SYN_DIR)/inputs.sha256: FORCE
	@test -n "$(RTL_FILES)" || { echo "no RTL files: design.json is missing or lists none" >&2; exit 1; }
	@mkdir -p $(@D)
	@{ sha256sum $(SYNTH_INPUTS); echo "lanes $(LANES)"; $(SYNTH_VERSION) | head -1; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYN_DIR)/kgen.v: $(SYN_DIR)/inputs.sha256
	rm -f $@
	$(SYNTHESIZE) $(SYN_DIR) $(LANES) $(SYNTH_SDC) $(addprefix -I,$(RTL_INCLUDES)) $(RTL_FILES) \
	    2>&1 | tee $(SYN_DIR)/synth.log
	@test -s $@

# Constraints and taps before routing. The layout include points EARLY_INPUT at its placed DEF
# (and EARLY_OUT at its own folder), otherwise the synthesized netlist is judged.
EARLY_INPUT ?= $(SYN_DIR)/kgen.v
EARLY_OUT ?= $(SYN_DIR)/early

early: $(EARLY_INPUT)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $< --out $(EARLY_OUT)

# sign-off
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench

# Continuous integration: the model's tests, the bench with coverage (90% of lines and branches)
# and mutants, the flow through global placement with its floorplan, scan and equivalence checks,
# and the early sign-off run on the placed design. Each sign-off run writes to its own folder, since a run empties it first.
CI_DIR := $(BUILD)/ci
CI_CORES ?= 8

.PHONY: model-test ci-function ci-eco ci-layout

model-test:
	python3 -m pytest -q tests/test_model.py

ci-function:
	signoff run $(SIGNOFF_CONFIG) -j $(CI_CORES) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function

ci-layout:
	$(MAKE) global-place
	$(MAKE) flow-check FLOW_CHECK_STAGE=4_global_place
	$(MAKE) flow-check-case abstract-check-case
	$(MAKE) equiv EQUIV_STAGE=4_global_place
	$(MAKE) fourstate fourstate-case
	$(MAKE) fourstate-netlist fourstate-netlist-case FOURSTATE_NETLIST=$(FLOW_DIR)/4_global_place.v
	$(MAKE) scan-shift SCAN_STAGE=4_global_place
	$(MAKE) scan-shift-case
	signoff run $(SIGNOFF_CONFIG) -j $(CI_CORES) --early $(FLOW_DIR)/4_global_place.def --out $(CI_DIR)/early

# The ECO's sources: the patched model's tests, then the lock, design and bench checks of the ECO's
# configuration, the four-state reset run on its RTL and the power-up run from a deposited zeroizer state
ECO_CONFIG := signoff/kgen_eco.toml

ci-eco: eco-source
	python3 -m pytest -q tests/test_model_eco.py
	signoff run $(ECO_CONFIG) -j $(CI_CORES) --only lock,design,bench --out $(CI_DIR)/eco
	$(MAKE) fourstate-rtl RTL_FILES="$$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))')" \
	    FOURSTATE_FLAGS=+zeroize VERIFY_DIR=$(ECO_DIR)/verify
	$(MAKE) eco-powerup

ci: model-test ci-function ci-eco ci-layout

# The whole build to GDS and views, the sign-off run, then the project's own checks: equivalence,
# four-state reset runs (RTL, synthesized and routed netlists), scan shift on the final netlist, the
# layout targets, the clock report and the count of unneeded hold buffers. The zeroization ECO
# follows on the frozen database, with its own sign-off run and the same checks on its layout, and the
# power-up run of its testbench from a deposited zeroizer state.
# SIGNOFF_FLAGS=--record writes each run's figures to runs/signoff.csv; --release bars open items and
# compares the figures with that record, so the two are never given together: record in a run of its
# own (for the ECO, 'make eco-signoff ECO_SIGNOFF_FLAGS=--record'), commit the file, then release.
SIGNOFF_FLAGS ?=

signoff: all
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	$(MAKE) verify SCAN_NETLIST=$(BACKEND_DIR)/kgen.v
	$(MAKE) fourstate-netlist fourstate-netlist-case FOURSTATE_NETLIST=$(BACKEND_DIR)/kgen.v
	$(MAKE) flow-check-final clock-report hold-buffers
	$(MAKE) eco-signoff ECO_SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)"
	$(MAKE) abstract-check
	$(MAKE) fourstate-netlist FOURSTATE_NETLIST=$(ECO_BACKEND)/kgen.v FOURSTATE_FLAGS=+zeroize VERIFY_DIR=$(ECO_DIR)/verify
	$(MAKE) eco-powerup
	python3 scripts/check_floorplan.py --placed $(ECO_BACKEND)/kgen.def --floorplan $(FLOW_DIR)/1_floorplan.def \
	    --settings flow/settings.tcl

clean-syn:
	rm -rf $(SYN_DIR)

include verify.mk
include eco/eco.mk
