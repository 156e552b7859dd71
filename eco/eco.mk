# Zeroization ECO, included by the top Makefile
#
# The frozen sources stay as they are. The ECO's sources are a copy under the build folder with the
# patches of eco/ applied in order (RTL and model first, then the testbench), and the copy's
# design.json names its files from the project's root, as the sign-off command reads them.

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(wildcard eco/rtl.patch) $(wildcard eco/bench.patch)
ECO_SOURCES := design.json $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.sv model/*.py)

.PHONY: eco-source

eco-source: $(ECO_SRC)/design.json

$(eval $(call inputs_of,$(ECO_SRC)/design.json,$(ECO_SOURCES) $(ECO_PATCHES) eco/eco.mk))
# The copy is emptied except for its own input stamp, so that an unchanged source is not copied again.
$(ECO_SRC)/design.json:
	mkdir -p $(ECO_SRC)
	find $(ECO_SRC) -mindepth 1 ! -path $(ECO_SRC)/design.json.inputs -delete
	cp --parents $(ECO_SOURCES) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --batch --forward < $$patch || exit 1; done
	python3 -c 'import json, sys; \
	    prefix = sys.argv[1] + "/"; path = sys.argv[1] + "/design.json"; design = json.load(open(path)); \
	    design["files"] = [prefix + name for name in design["files"]]; \
	    design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
	    design["model"] = prefix + design["model"]; \
	    json.dump(design, open(path, "w"), indent=2)' $(ECO_SRC)

# Power-up of the ECO's testbench from a zeroizer state that its own runs never reach, since they do
# not reach inside the block: SWEEP on word 11 with word_done low and more writes owed than the reset
# lasts, deposited at time zero, with every other flop and memory of the block random. The restart
# must still write every address, with ZEROIZED on edge R + 2,051, ZEROIZE_CHECKED on R + 4,101 and
# ZEROIZE_ERROR 0.
ECO_POWERUP_DIR := $(ECO_DIR)/verify/powerup

.PHONY: eco-powerup

eco-powerup: eco-source
	@mkdir -p $(ECO_POWERUP_DIR)
	$(SIMULATE) $(SIM_OPTIONS) -f tools/fourstate/kgen_powerup.f $(ECO_SRC)/tb/models/*.sv $$($(ECO_DESIGN_FILES)) \
	    $(ECO_SRC)/tb/kgen_tb.sv +test=powerup +seed=1 > $(ECO_POWERUP_DIR)/simulation.log 2>&1 || \
	    { tail -25 $(ECO_POWERUP_DIR)/simulation.log; exit 1; }
	@tail -1 $(ECO_POWERUP_DIR)/simulation.log | grep -q "^BENCH PASS" || \
	    { grep -m 20 "BENCH FAIL" $(ECO_POWERUP_DIR)/simulation.log; echo "eco-powerup: the power-up test failed" >&2; exit 1; }
	@grep -E "^(power-up state|zeroization after|BENCH PASS)" $(ECO_POWERUP_DIR)/simulation.log

# ECO database
#
# The patched RTL is synthesized as the frozen RTL is. The equivalence checker then lists the
# registers, SRAM pins and ports whose function changed, and their cones are copied from the new
# netlist into the frozen routed database, which the stages below place, stitch, repair and route.
ECO_SYN := $(ECO_DIR)/syn
ECO_DIFF := $(ECO_DIR)/diff
ECO_BACKEND := $(ECO_DIR)/backend
ECO_FROZEN ?= $(BACKEND_DIR)
ECO_FROZEN_NETLIST ?= $(SYN_DIR)/kgen.v
ECO_THREADS ?= 4
ECO_DESIGN_FILES = python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
    print(" ".join(["-I" + name for name in design.get("inc") or []] + design["files"]))' $(ECO_SRC)/design.json

.PHONY: eco-synth eco-diff eco-import eco-place eco-repair eco-route eco-routed eco-finish eco-gds eco-pictures eco-layout eco-equiv eco-scan-shift eco-signoff

eco-synth: $(ECO_SYN)/kgen.v
eco-diff: $(ECO_DIFF)/points.txt
eco-import: $(ECO_BACKEND)/eco_edits.tcl
eco-place: $(ECO_BACKEND)/eco_1_import.odb
eco-repair: $(ECO_BACKEND)/eco_2_repair.odb
eco-route: $(ECO_BACKEND)/eco_3_route.odb
eco-routed: $(ECO_BACKEND)/eco_4_routed.odb
eco-finish: $(ECO_BACKEND)/kgen.def
eco-gds: $(ECO_BACKEND)/kgen.gds
eco-pictures: $(ECO_BACKEND)/kgen.png $(ECO_BACKEND)/kgen_congestion.png
eco-layout: eco-finish eco-gds eco-pictures

$(eval $(call inputs_of,$(ECO_SYN)/kgen.v,$(ECO_SRC)/design.json $(ECO_SOURCES) $(filter-out %bench.patch,$(ECO_PATCHES)) $(SYNTH_SDC) tools/synth.tcl tools/tools.mk))
$(ECO_SYN)/kgen.v:
	@mkdir -p $(@D)
	rm -f $@
	$(SYNTHESIZE) $(ECO_SYN) - $(SYNTH_SDC) $$($(ECO_DESIGN_FILES)) 2>&1 | tee $(ECO_SYN)/synth.log
	@test -s $@

# Registers pair by name. Cones of the same structure are equal; the checker compares the rest and
# is run again with the differing points cut until it proves all others equal.
$(eval $(call inputs_of,$(ECO_DIFF)/points.txt,eco/eco_diff.py eco/netlist.py tools/equiv/eco_points.py $(ECO_FROZEN_NETLIST) $(ECO_SYN)/kgen.v))
$(ECO_DIFF)/points.txt:
	rm -rf $(ECO_DIFF)/check
	mkdir -p $(ECO_DIFF)
	python3 eco/eco_diff.py --frozen $(ECO_FROZEN_NETLIST) --new $(ECO_SYN)/kgen.v --lef-dir $(FLOW_LEF_DIR) \
	    --checker "python3 tools/equiv/eco_points.py --threads $(ECO_THREADS)" --work $(ECO_DIFF)/check --output $@.new \
	    2>&1 | tee $(ECO_DIFF)/diff.log
	mv $@.new $@

$(eval $(call inputs_of,$(ECO_BACKEND)/eco_edits.tcl,eco/eco_import.py eco/netlist.py $(ECO_SYN)/kgen.v $(ECO_DIFF)/points.txt))
$(ECO_BACKEND)/eco_edits.tcl:
	@mkdir -p $(@D)
	python3 eco/eco_import.py --new $(ECO_SYN)/kgen.v --points $(ECO_DIFF)/points.txt --lef-dir $(FLOW_LEF_DIR) --output $@

# Stages on the routed database, each in a session of its own from the database of the one before
ECO_ENV = FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(ECO_BACKEND) FLOW_NETLIST=$(ECO_SYN)/kgen.v FLOW_SDC=$(FLOW_SDC) \
    FLOW_HOOKS=$(BACKEND_HOOKS) ECO_START=$(ECO_FROZEN)/kgen.odb ECO_EDITS=$(ECO_BACKEND)/eco_edits.tcl
ECO_COMMON := $(BACKEND_COMMON) $(wildcard $(BACKEND_HOOKS)/eco/*.tcl) flow/eco_settings.tcl

# $(call eco_stage,NAME,SCRIPT,ENVIRONMENT)
define eco_stage
	@mkdir -p $(ECO_BACKEND)
	@test -n "$(PNR)" || { echo "PNR is not set: the tools include gives the place-and-route command" >&2; exit 1; }
	$(ECO_ENV) $(3) $(PNR) $(2) > $(ECO_BACKEND)/$(1).log 2>&1 || { tail -30 $(ECO_BACKEND)/$(1).log; exit 1; }
	@grep -E "^(eco:|scan:|route:|finish:|functional setup|hold slack|Design area)" $(ECO_BACKEND)/$(1).log || true
endef

$(eval $(call inputs_of,$(ECO_BACKEND)/eco_1_import.odb,flow/eco_1_import.tcl flow/eco_scan.tcl $(ECO_BACKEND)/eco_edits.tcl $(ECO_FROZEN)/kgen.def $(FLOW_SDC) $(ECO_COMMON)))
$(ECO_BACKEND)/eco_1_import.odb:
	$(call eco_stage,eco_1_import,flow/eco_1_import.tcl)

$(eval $(call inputs_of,$(ECO_BACKEND)/eco_2_repair.odb,flow/eco_2_repair.tcl $(ECO_BACKEND)/eco_1_import.odb $(FLOW_SDC) $(ECO_COMMON)))
$(ECO_BACKEND)/eco_2_repair.odb:
	$(call eco_stage,eco_2_repair,flow/eco_2_repair.tcl)

$(eval $(call inputs_of,$(ECO_BACKEND)/eco_3_route.odb,flow/eco_3_route.tcl $(ECO_BACKEND)/eco_2_repair.odb $(FLOW_SDC) $(ECO_COMMON)))
$(ECO_BACKEND)/eco_3_route.odb:
	$(call eco_stage,eco_3_route,flow/eco_3_route.tcl)

$(eval $(call inputs_of,$(ECO_BACKEND)/eco_4_routed.odb,flow/eco_4_routed.tcl $(ECO_BACKEND)/eco_3_route.odb $(FLOW_SDC) $(ECO_COMMON)))
$(ECO_BACKEND)/eco_4_routed.odb:
	$(call eco_stage,eco_4_routed,flow/eco_4_routed.tcl)

# Final database, DEF and netlist, by the frozen flow's last stage
$(eval $(call inputs_of,$(ECO_BACKEND)/kgen.def,flow/9_finish.tcl $(ECO_BACKEND)/eco_4_routed.odb $(FLOW_SDC) $(ECO_COMMON)))
$(ECO_BACKEND)/kgen.def:
	$(call eco_stage,9_finish,flow/9_finish.tcl,ROUTED_STAGE=eco_4_routed)

$(eval $(call inputs_of,$(ECO_BACKEND)/kgen.gds,flow/gds_merge.py $(ECO_BACKEND)/kgen.def))
$(ECO_BACKEND)/kgen.gds:
	$(PYTHON_EXE) flow/gds_merge.py --def $(ECO_BACKEND)/kgen.def --tech $(BACKEND_PLATFORM)/KLayout/asap7.lyt \
	    --lef $(BACKEND_PLATFORM)/lef/asap7_tech_1x_201209.lef $(addprefix --lef ,$(FLOW_LEFS)) \
	    $(foreach vt,R L SL,--gds $(BACKEND_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	    --output $@ > $(ECO_BACKEND)/gds_merge.log 2>&1 || { tail -20 $(ECO_BACKEND)/gds_merge.log; exit 1; }
	@tail -3 $(ECO_BACKEND)/gds_merge.log

$(eval $(call inputs_of,$(ECO_BACKEND)/kgen.png,$(ECO_BACKEND)/kgen.def flow/picture.tcl))
$(ECO_BACKEND)/kgen.png:
	FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_BACKEND)/kgen.def PICTURE_PNG=$(ECO_BACKEND)/kgen_full.png PICTURE_RESOLUTION=0.15 \
	    openroad -no_init -no_splash -exit flow/picture.tcl > $(ECO_BACKEND)/picture.log 2>&1 || { tail $(ECO_BACKEND)/picture.log; exit 1; }
	convert $(ECO_BACKEND)/kgen_full.png -resize 25% $@
	@test -s $@

$(eval $(call inputs_of,$(ECO_BACKEND)/kgen_congestion.png,$(ECO_BACKEND)/kgen.def flow/congestion_picture.tcl $(ECO_COMMON)))
$(ECO_BACKEND)/kgen_congestion.png:
	$(ECO_ENV) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_BACKEND)/kgen.def PICTURE_PNG=$@ PICTURE_RESOLUTION=1.0 \
	    openroad -no_init -no_splash -exit -threads $(PNR_THREADS) flow/congestion_picture.tcl > $(ECO_BACKEND)/congestion_picture.log 2>&1 \
	    || { tail $(ECO_BACKEND)/congestion_picture.log; exit 1; }
	@test -s $@

# Hand-off views of the ECO database, by the rules of the frozen layout's
ifneq ($(value views_rules),)
$(eval $(call views_rules,$(ECO_BACKEND)))
.PHONY: eco-views
eco-views: $(call view_files,$(ECO_BACKEND))
eco-layout: eco-views
endif

# Equivalence of the ECO's final netlist with the patched RTL
eco-equiv: $(ECO_BACKEND)/kgen.def
	python3 tools/equiv/equiv.py --netlist $(ECO_BACKEND)/kgen.v --work $(ECO_DIR)/verify/equiv \
	    --stages $(ECO_SYN)/stages --remove-port scan_out --threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET) \
	    $$($(ECO_DESIGN_FILES))

# Scan shift through every chain of the ECO's final netlist
eco-scan-shift: $(ECO_BACKEND)/kgen.def
	$(MAKE) scan-shift SCAN_NETLIST=$(ECO_BACKEND)/kgen.v SCAN_CHAINS=$(ECO_BACKEND)/scan_chains.txt VERIFY_DIR=$(ECO_DIR)/verify

# Clock report and hold-buffer count on the ECO's layout, by the frozen layout's rules
ECO_CLOCK_REPORTS := $(ECO_BACKEND)/clock_report_slow.txt $(ECO_BACKEND)/clock_report_fast.txt
ECO_HOLD_REPORTS := $(ECO_BACKEND)/hold_buffers_fast.txt $(ECO_BACKEND)/hold_buffers_bad.txt
.PHONY: eco-clock-report eco-hold-buffers
eco-clock-report: $(ECO_CLOCK_REPORTS)
eco-hold-buffers: $(ECO_HOLD_REPORTS)
$(foreach corner,slow fast,$(eval $(call clock_report,$(corner),$(ECO_BACKEND),ECO_ENV)))
# counted at the margin that flow/eco_4_routed.tcl repairs to
ECO_HOLD_ENV = $(ECO_ENV) HOLD_MARGIN=16
$(eval $(call hold_report,$(ECO_BACKEND),ECO_HOLD_ENV))

# Sign-off of the ECO database; ECO_SIGNOFF_FLAGS passes --record or --release on
ECO_SIGNOFF_FLAGS ?=

eco-signoff: eco-layout
	signoff run signoff/kgen_eco.toml -j $(SIGNOFF_CORES) $(ECO_SIGNOFF_FLAGS) --out $(ECO_DIR)/signoff
	$(MAKE) eco-equiv eco-scan-shift eco-clock-report eco-hold-buffers

# Where the ECO layout's hold buffers came from, with the frozen layout's stages first (make hold-cause)
.PHONY: eco-hold-cause
eco-hold-cause: $(ECO_BACKEND)/hold_buffers_fast.txt
	$(call hold_final_tables,$(ECO_BACKEND),ECO_ENV,$(ECO_DIR)/signoff/parasitics/FF.spef)
	$(call hold_endpoints,$(ECO_BACKEND),ECO_ENV,eco2_global,$(ECO_BACKEND)/eco_2_repair.odb,global_routing)
	@test -s $(BACKEND_DIR)/hold-cause/cts_placement.tsv || { echo "eco-hold-cause: run make hold-cause first" >&2; exit 1; }
	python3 scripts/hold_stages.py --signoff $(ECO_BACKEND)/hold-cause/final_signoff.tsv \
	    $(foreach wires,placement global extraction,--estimate $(wires)=$(ECO_BACKEND)/hold-cause/final_$(wires).tsv) \
	    $(HOLD_CAUSE_FROZEN_STAGES) \
	    --stage "ECO global route=$(ECO_BACKEND)/eco_2_repair.v=$(ECO_BACKEND)/hold-cause/eco2_global.tsv=global" \
	    --stage "ECO routed=$(ECO_BACKEND)/eco_4_routed.v=$(ECO_BACKEND)/hold-cause/final_extraction.tsv=extraction" \
	    --count $(ECO_BACKEND)/hold_buffers_fast.txt --final $(ECO_BACKEND)/kgen.v | tee $(ECO_BACKEND)/hold-cause/tables.rst
