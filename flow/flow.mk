# Layout targets of Kanab-KGEN through placement, included by the top Makefile

FLOW_DIR := $(BUILD)/flow
FLOW_NETLIST ?= $(BUILD)/syn/kgen.v
FLOW_SDC ?= constraints/flow.sdc
FLOW_LEF_DIR ?= $(FLOW_HOME)/platforms/asap7/lef
FLOW_MACROS := fakeram7_256x256 fakeram7_2048x39 fakeram7_64x21 fakeram7_64x256
FLOW_LEFS := $(foreach vt,R L SL,$(FLOW_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach macro,$(FLOW_MACROS),$(FLOW_LEF_DIR)/$(macro).lef)
FLOW_ENV = FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(FLOW_DIR) FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC)
FLOW_COMMON := flow/settings.tcl

# Each stage runs from the database of the one before, so a change restarts at the stage it
# touches; $(call flow_stage,NAME,SCRIPT)
define flow_stage
	@mkdir -p $(FLOW_DIR)
	@test -n "$(PNR)" || { echo "PNR is not set: the tools include gives the place-and-route command" >&2; exit 1; }
	$(FLOW_ENV) $(PNR) $(2) > $(FLOW_DIR)/$(1).log 2>&1 || { tail -20 $(FLOW_DIR)/$(1).log; exit 1; }
	@grep -E "^(worst slack|tns|Design area|scan:|cells by)" $(FLOW_DIR)/$(1).log || true
endef

.PHONY: floorplan pdn scan-swap global-place place place-picture flow-check flow-check-case clean-flow

floorplan: $(FLOW_DIR)/1_floorplan.odb
pdn: $(FLOW_DIR)/2_pdn.odb
scan-swap: $(FLOW_DIR)/3_scan.odb
global-place: $(FLOW_DIR)/4_global_place.odb
place: $(FLOW_DIR)/5_detail_place.odb place-picture

$(eval $(call inputs_of,$(FLOW_DIR)/floorplan_plan.tcl,flow/floorplan.py $(FLOW_NETLIST)))
$(FLOW_DIR)/floorplan_plan.tcl:
	@mkdir -p $(FLOW_DIR)
	python3 flow/floorplan.py --netlist $(FLOW_NETLIST) $(addprefix --lef ,$(FLOW_LEFS)) --output $@

# $(call flow_rule,NAME,SCRIPT,OTHER INPUTS)
define flow_rule
$$(eval $$(call inputs_of,$(FLOW_DIR)/$(1).odb,$(2) $(3) $(FLOW_COMMON)))
$(FLOW_DIR)/$(1).odb:
	$$(call flow_stage,$(1),$(2))
endef

$(eval $(call flow_rule,1_floorplan,flow/1_floorplan.tcl,$(FLOW_DIR)/floorplan_plan.tcl $(FLOW_NETLIST) $(FLOW_SDC)))
$(eval $(call flow_rule,2_pdn,flow/2_pdn.tcl,$(FLOW_DIR)/1_floorplan.odb))
$(eval $(call flow_rule,3_scan,flow/3_scan_swap.tcl,$(FLOW_DIR)/2_pdn.odb))
$(eval $(call flow_rule,4_global_place,flow/4_global_place.tcl,flow/scan_stitch.tcl $(FLOW_DIR)/3_scan.odb $(FLOW_SDC)))
$(eval $(call flow_rule,5_repair,flow/5_repair.tcl,$(FLOW_DIR)/4_global_place.odb $(FLOW_SDC)))
$(eval $(call flow_rule,5_detail_place,flow/5_detail_place.tcl,$(FLOW_DIR)/5_repair.odb $(FLOW_SDC)))

# The viewer draws from the DEF, since it cannot read the router's database
place-picture: $(FLOW_DIR)/kgen_placed.png

$(eval $(call inputs_of,$(FLOW_DIR)/kgen_placed.png,$(FLOW_DIR)/5_detail_place.odb flow/picture.tcl))
$(FLOW_DIR)/kgen_placed.png:
	FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/5_detail_place.def PICTURE_PNG=$@ \
	    PICTURE_RESOLUTION=0.5 PICTURE_DENSITY=1 \
	    openroad -no_init -no_splash -exit flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 || { tail $(FLOW_DIR)/picture.log; exit 1; }
	@test -s $@

# Floorplan and scan targets: after global placement in CI, after detailed placement otherwise
FLOW_CHECK_STAGE ?= 5_detail_place
flow-check: $(FLOW_DIR)/$(FLOW_CHECK_STAGE).odb
	python3 scripts/check_floorplan.py --placed $(FLOW_DIR)/$(FLOW_CHECK_STAGE).def \
	    --floorplan $(FLOW_DIR)/1_floorplan.def --settings flow/settings.tcl

# The check must fail on a layout with a pin on the wrong edge, and on one with wiring in the
# keep-out and too many SLVT cells
flow-check-case:
	@mkdir -p $(FLOW_DIR)
	@if python3 scripts/check_floorplan.py --only pins --placed tests/cases/floorplan_pin_wrong_edge.def \
	    > $(FLOW_DIR)/check_case.log 2>&1; then \
	    cat $(FLOW_DIR)/check_case.log; echo "check_floorplan passed a pin on the wrong edge" >&2; exit 1; fi
	@grep -q "FAIL.*m_axis_tdata\[3\] on west, not south" $(FLOW_DIR)/check_case.log || \
	    { cat $(FLOW_DIR)/check_case.log; echo "check_floorplan failed for another reason" >&2; exit 1; }
	@echo "check_floorplan rejects the pin on the wrong edge"
	@if python3 scripts/check_floorplan.py --only keepout,vt --placed tests/cases/floorplan_keepout_slvt.def \
	    > $(FLOW_DIR)/check_case_keepout.log 2>&1; then \
	    cat $(FLOW_DIR)/check_case_keepout.log; echo "check_floorplan passed M3 wiring in the keep-out and 50% SLVT" >&2; exit 1; fi
	@grep -q "FAIL.*no signal wire or via below M6 inside it (1 found, first n1 on M3)" $(FLOW_DIR)/check_case_keepout.log && \
	    grep -q "FAIL.*SLVT 1 of 2 cells" $(FLOW_DIR)/check_case_keepout.log || \
	    { cat $(FLOW_DIR)/check_case_keepout.log; echo "check_floorplan failed for another reason" >&2; exit 1; }
	@echo "check_floorplan rejects signal wiring in the keep-out and an SLVT share over 25%"

clean-flow:
	rm -rf $(FLOW_DIR)
