# Layout targets of Kanab-KGEN from the clock tree to the hand-off views, included by the top Makefile

BACKEND_DIR := $(BUILD)/backend
BACKEND_HOOKS ?= tools/hooks
BACKEND_ENV = FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(BACKEND_DIR) FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC) FLOW_HOOKS=$(BACKEND_HOOKS)
BACKEND_COMMON := flow/settings.tcl flow/backend_settings.tcl $(wildcard $(BACKEND_HOOKS)/*.tcl)
BACKEND_PLATFORM := $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3

# The routed-database stage balances the clocks on extracted wires and mends the last timing
# violations. ROUTED_STAGE=8_detail_route leaves it out.
ROUTED_STAGE ?= 8_eco

# Each stage runs from the database of the one before, in a session of its own;
# $(call backend_stage,NAME,SCRIPT,ENVIRONMENT)
define backend_stage
	@mkdir -p $(BACKEND_DIR)
	@test -n "$(PNR)" || { echo "PNR is not set: the tools include gives the place-and-route command" >&2; exit 1; }
	$(BACKEND_ENV) $(3) $(PNR) $(2) > $(BACKEND_DIR)/$(1).log 2>&1 || { tail -30 $(BACKEND_DIR)/$(1).log; exit 1; }
	@grep -E "^(cts:|route:|finish:|worst slack|tns|Design area)" $(BACKEND_DIR)/$(1).log || true
endef

.PHONY: cts global-route detail-route eco finish gds pictures views flow-check-final clock-report hold-buffers clean-backend

cts: $(BACKEND_DIR)/6_cts.odb
global-route: $(BACKEND_DIR)/7_global_route.odb
detail-route: $(BACKEND_DIR)/8_detail_route.odb
eco: $(BACKEND_DIR)/8_eco.odb
finish: $(BACKEND_DIR)/kgen.def $(BACKEND_DIR)/kgen.gds pictures
gds: $(BACKEND_DIR)/kgen.gds
pictures: $(BACKEND_DIR)/kgen.png $(BACKEND_DIR)/kgen_congestion.png

# The placed database is copied, so that the placement folder is only read
$(eval $(call inputs_of,$(BACKEND_DIR)/5_detail_place.odb,$(FLOW_DIR)/5_detail_place.odb $(FLOW_DIR)/floorplan_plan.tcl))
$(BACKEND_DIR)/5_detail_place.odb:
	@mkdir -p $(BACKEND_DIR)
	cp $(FLOW_DIR)/floorplan_plan.tcl $(BACKEND_DIR)/
	cp $(FLOW_DIR)/5_detail_place.odb $@

# $(call backend_rule,NAME,PREVIOUS STAGE)
define backend_rule
$$(eval $$(call inputs_of,$(BACKEND_DIR)/$(1).odb,flow/$(1).tcl $(BACKEND_DIR)/$(2).odb $(FLOW_SDC) $(BACKEND_COMMON)))
$(BACKEND_DIR)/$(1).odb:
	$$(call backend_stage,$(1),flow/$(1).tcl)
endef

$(eval $(call backend_rule,6_cts,5_detail_place))
$(eval $(call backend_rule,7_global_route,6_cts))
$(eval $(call backend_rule,8_detail_route,7_global_route))
$(eval $(call backend_rule,8_eco,8_detail_route))

# The floorplan, keep-out, layer, threshold-voltage and scan targets on the final layout
flow-check-final: $(BACKEND_DIR)/kgen.def $(FLOW_DIR)/1_floorplan.odb
	python3 scripts/check_floorplan.py --placed $(BACKEND_DIR)/kgen.def --floorplan $(FLOW_DIR)/1_floorplan.def \
	    --settings flow/settings.tcl

# Final database, DEF and netlist, written before any extraction
$(eval $(call inputs_of,$(BACKEND_DIR)/kgen.def,flow/9_finish.tcl $(BACKEND_DIR)/$(ROUTED_STAGE).odb $(FLOW_SDC) $(BACKEND_COMMON)))
$(BACKEND_DIR)/kgen.def:
	$(call backend_stage,9_finish,flow/9_finish.tcl,ROUTED_STAGE=$(ROUTED_STAGE))

# GDS from the DEF, with the cells' own layouts as instances; the SRAMs stay black boxes
$(eval $(call inputs_of,$(BACKEND_DIR)/kgen.gds,flow/gds_merge.py $(BACKEND_DIR)/kgen.def))
$(BACKEND_DIR)/kgen.gds:
	$(PYTHON_EXE) flow/gds_merge.py --def $(BACKEND_DIR)/kgen.def --tech $(BACKEND_PLATFORM)/KLayout/asap7.lyt \
	    --lef $(BACKEND_PLATFORM)/lef/asap7_tech_1x_201209.lef $(addprefix --lef ,$(FLOW_LEFS)) \
	    $(foreach vt,R L SL,--gds $(BACKEND_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	    --output $@ > $(BACKEND_DIR)/gds_merge.log 2>&1 || { tail -20 $(BACKEND_DIR)/gds_merge.log; exit 1; }
	@tail -3 $(BACKEND_DIR)/gds_merge.log

# The viewer draws from the DEF, since it cannot read the router's database. It leaves out cells
# smaller than a pixel, so the layout is drawn at 0.15 um a pixel and then scaled down.
$(eval $(call inputs_of,$(BACKEND_DIR)/kgen.png,$(BACKEND_DIR)/kgen.def flow/picture.tcl))
$(BACKEND_DIR)/kgen.png:
	FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BACKEND_DIR)/kgen.def PICTURE_PNG=$(BACKEND_DIR)/kgen_full.png PICTURE_RESOLUTION=0.15 \
	    openroad -no_init -no_splash -exit flow/picture.tcl > $(BACKEND_DIR)/picture.log 2>&1 || { tail $(BACKEND_DIR)/picture.log; exit 1; }
	convert $(BACKEND_DIR)/kgen_full.png -resize 25% $@
	@test -s $@

$(eval $(call inputs_of,$(BACKEND_DIR)/kgen_congestion.png,$(BACKEND_DIR)/kgen.def flow/congestion_picture.tcl $(BACKEND_COMMON)))
$(BACKEND_DIR)/kgen_congestion.png:
	$(BACKEND_ENV) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BACKEND_DIR)/kgen.def PICTURE_PNG=$@ PICTURE_RESOLUTION=1.0 \
	    openroad -no_init -no_splash -exit -threads $(PNR_THREADS) flow/congestion_picture.tcl > $(BACKEND_DIR)/congestion_picture.log 2>&1 \
	    || { tail $(BACKEND_DIR)/congestion_picture.log; exit 1; }
	@test -s $@

# Hand-off views
# Every view is written from one routed folder (kgen.odb, kgen.def, kgen.v and kgen.gds) into its
# views/ subfolder, with the logs and intermediate files in views/work/. Another routed folder gets
# the same views with
#   $(eval $(call views_rules,FOLDER))
#   TARGET: $(call view_files,FOLDER)
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
VIEW_MACRO_LEFS := $(foreach macro,$(FLOW_MACROS),$(FLOW_LEF_DIR)/$(macro).lef)
VIEW_LIBRARY_LEFS := $(BACKEND_PLATFORM)/lef/asap7_tech_1x_201209.lef $(FLOW_LEFS)
VIEW_COMMON := flow/settings.tcl flow/backend_settings.tcl
VIEW_KEEPOUT_SCRIPTS := scripts/abstract_keepout.py scripts/check_abstract.py scripts/check_floorplan.py

view_files = $(addprefix $(1)/views/,kgen.lef kgen.spef kgen.v kgen.gds \
    $(foreach corner,$(VIEW_CORNERS),kgen_$(corner).lib $(foreach mode,$(VIEW_MODES),$(mode)_$(corner).sdc)))
view_env = FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(1) FLOW_NETLIST=$(1)/kgen.v FLOW_SDC=$(FLOW_SDC)

# The timing views take a copy of the functional constraints without the driving cell, which
# would otherwise be counted into every arc of the model. Each corner is written in a session
# of its own, because with several corners loaded every view gets the slow clock-to-output.
# $(call view_timing_rule,FOLDER,CORNER)
define view_timing_rule
$(eval $(call inputs_of,$(1)/views/kgen_$(2).lib,flow/views.tcl $(1)/views/kgen.spef $(1)/views/work/view.sdc $(VIEW_COMMON)))
$(1)/views/kgen_$(2).lib:
	$(call view_env,$(1)) VIEW=timing VIEW_CORNER=$(2) VIEW_SDC=$(1)/views/work/view.sdc $(PNR) flow/views.tcl \
	    > $(1)/views/work/timing_$(2).log 2>&1 || { tail -20 $(1)/views/work/timing_$(2).log; exit 1; }
endef

# The mode constraints are written again for each corner, with every port budget a number against
# its clock, so that they read without the sign-off procedures that count it from the clock tree.
# $(call view_constraints_rule,FOLDER,MODE,CORNER)
define view_constraints_rule
$(eval $(call inputs_of,$(1)/views/$(2)_$(3).sdc,flow/views_sdc.tcl constraints/$(2).sdc $(1)/views/kgen.spef $(VIEW_COMMON)))
$(1)/views/$(2)_$(3).sdc:
	@mkdir -p $(1)/views/work
	$(call view_env,$(1)) VIEW_CORNER=$(3) VIEW_SDC=constraints/$(2).sdc VIEW_OUTPUT=$$@ $(PNR) flow/views_sdc.tcl \
	    > $(1)/views/work/$(2)_$(3).log 2>&1 || { tail -20 $(1)/views/work/$(2)_$(3).log; exit 1; }
	@grep "^views_sdc:" $(1)/views/work/$(2)_$(3).log
endef

# $(call views_rules,FOLDER)
define views_rules
$(eval $(call inputs_of,$(1)/views/kgen.spef,flow/views.tcl $(1)/kgen.def $(VIEW_COMMON)))
$(1)/views/kgen.spef $(1)/views/work/kgen_raw.lef &: $(1)/views/kgen.spef.inputs
	@mkdir -p $(1)/views/work
	$(call view_env,$(1)) VIEW=abstract VIEW_ABSTRACT=$(1)/views/work/kgen_raw.lef $(PNR) flow/views.tcl \
	    > $(1)/views/work/abstract.log 2>&1 || { tail -20 $(1)/views/work/abstract.log; exit 1; }

$(eval $(call inputs_of,$(1)/views/kgen.lef,$(VIEW_KEEPOUT_SCRIPTS) $(1)/views/work/kgen_raw.lef $(1)/kgen.def))
$(1)/views/kgen.lef:
	python3 scripts/abstract_keepout.py --lef $(1)/views/work/kgen_raw.lef --def $(1)/kgen.def \
	    $(addprefix --library-lef ,$(VIEW_LIBRARY_LEFS)) --output $$@ > $(1)/views/work/keepout.log 2>&1 \
	    || { tail -20 $(1)/views/work/keepout.log; exit 1; }
	@cat $(1)/views/work/keepout.log

$(eval $(call inputs_of,$(1)/views/work/view.sdc,constraints/func.sdc))
$(1)/views/work/view.sdc:
	@mkdir -p $$(@D)
	grep -v set_driving_cell constraints/func.sdc > $$@

$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_timing_rule,$(1),$(corner))))
$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(eval $(call view_constraints_rule,$(1),$(mode),$(corner)))))

$(eval $(call inputs_of,$(1)/views/kgen.v,$(1)/kgen.def $(1)/kgen.v))
$(1)/views/kgen.v:
	@mkdir -p $$(@D)
	cp $(1)/kgen.v $$@

$(eval $(call inputs_of,$(1)/views/kgen.gds,$(1)/kgen.gds))
$(1)/views/kgen.gds:
	@mkdir -p $$(@D)
	cp $(1)/kgen.gds $$@
endef

VIEWS_DIR := $(BACKEND_DIR)/views
$(eval $(call views_rules,$(BACKEND_DIR)))

views: $(call view_files,$(BACKEND_DIR))

# The ECO keeps the frozen pins and SRAM placement, and both abstracts keep the monitor's corner
# open. Each side is a routed folder with its views, the frozen build and the ECO's by default.
.PHONY: abstract-check abstract-check-case
ABSTRACT_FROZEN ?= $(BACKEND_DIR)
ABSTRACT_ECO ?= $(BUILD)/eco/backend
ABSTRACT_CHECK = python3 scripts/check_abstract.py $(addprefix --macro-lef ,$(VIEW_MACRO_LEFS))

abstract-check: $(ABSTRACT_FROZEN)/views/kgen.lef $(ABSTRACT_FROZEN)/kgen.def $(ABSTRACT_ECO)/views/kgen.lef $(ABSTRACT_ECO)/kgen.def
	$(ABSTRACT_CHECK) --frozen-lef $(ABSTRACT_FROZEN)/views/kgen.lef --frozen-def $(ABSTRACT_FROZEN)/kgen.def \
	    --eco-lef $(ABSTRACT_ECO)/views/kgen.lef --eco-def $(ABSTRACT_ECO)/kgen.def

# The check must pass the frozen excerpt against itself, and fail an ECO excerpt with a moved pin,
# an obstruction in the keep-out and a mirrored SRAM
ABSTRACT_CASE_DIR ?= $(BUILD)/abstract_case

abstract-check-case:
	@mkdir -p $(ABSTRACT_CASE_DIR)
	@$(ABSTRACT_CHECK) --frozen-lef tests/cases/abstract_frozen.lef --frozen-def tests/cases/abstract_frozen.def \
	    --eco-lef tests/cases/abstract_frozen.lef --eco-def tests/cases/abstract_frozen.def > $(ABSTRACT_CASE_DIR)/same.log 2>&1 \
	    || { cat $(ABSTRACT_CASE_DIR)/same.log; echo "check_abstract failed the frozen excerpt against itself" >&2; exit 1; }
	@if $(ABSTRACT_CHECK) --frozen-lef tests/cases/abstract_frozen.lef --frozen-def tests/cases/abstract_frozen.def \
	    --eco-lef tests/cases/abstract_eco_bad.lef --eco-def tests/cases/abstract_eco_bad.def > $(ABSTRACT_CASE_DIR)/bad.log 2>&1; then \
	    cat $(ABSTRACT_CASE_DIR)/bad.log; echo "check_abstract passed a moved pin, a blocked keep-out and a mirrored SRAM" >&2; exit 1; fi
	@grep -q "FAIL.*first m_axis_tdata\[3\]: OUTPUT SIGNAL M5 (42.888 0 42.912 0.192) in the ECO" $(ABSTRACT_CASE_DIR)/bad.log && \
	    grep -q "FAIL  ECO abstract has no obstruction below M6 .*first M4" $(ABSTRACT_CASE_DIR)/bad.log && \
	    grep -q "FAIL.*first u_band0_tile5.u_macro .* FN, frozen .* N)" $(ABSTRACT_CASE_DIR)/bad.log || \
	    { cat $(ABSTRACT_CASE_DIR)/bad.log; echo "check_abstract failed for another reason" >&2; exit 1; }
	@echo "check_abstract rejects a moved pin, an obstruction in the keep-out and a mirrored SRAM"

clean-backend:
	rm -rf $(BACKEND_DIR)

# The clock trees by corner on the hand-off parasitics, one corner a session. Both reports take the
# layout folder and the name of its environment, so that the ECO's layout gets them too.
CLOCK_REPORTS := $(BACKEND_DIR)/clock_report_slow.txt $(BACKEND_DIR)/clock_report_fast.txt
clock-report: $(CLOCK_REPORTS)

define clock_report
$$(eval $$(call inputs_of,$(2)/clock_report_$(1).txt,flow/clock_report.tcl $(2)/kgen.def $(2)/views/kgen.spef $(BACKEND_COMMON)))
$(2)/clock_report_$(1).txt:
	$$($(3)) CLOCK_CORNER=$(1) CLOCK_SPEF=$(2)/views/kgen.spef CLOCK_REPORT=$$@.new $(PNR) flow/clock_report.tcl \
	    > $(2)/clock_report_$(1).log 2>&1 || { rm -f $$@.new; tail -20 $(2)/clock_report_$(1).log; exit 1; }
	mv $$@.new $$@
	@cat $$@
endef
$(foreach corner,slow fast,$(eval $(call clock_report,$(corner),$(BACKEND_DIR),BACKEND_ENV)))

# Hold buffers that the timer no longer needs at the fast corner, on the hand-off parasitics. A round
# counts them and removes them all; where an endpoint then loses the hold margin, the script lists
# the counted buffers in its fan-in and ends with code 3, and the next round leaves them out. The
# bad case forces the buffer that the count finds most needed onto the passing list, and must be
# rejected by the removal test.
HOLD_ROUNDS := 5
HOLD_REPORTS := $(BACKEND_DIR)/hold_buffers_fast.txt $(BACKEND_DIR)/hold_buffers_bad.txt
hold-buffers: $(HOLD_REPORTS)

# $(call hold_report,FOLDER,ENVIRONMENT)
define hold_report
$$(eval $$(call inputs_of,$(1)/hold_buffers_fast.txt,flow/hold_buffers.tcl $(1)/kgen.def $(1)/views/kgen.spef $(BACKEND_COMMON)))
$(1)/hold_buffers_fast.txt:
	rm -f $(1)/hold_buffers_excluded.txt $$@.new
	for round in $$$$(seq $(HOLD_ROUNDS)); do \
	  $$($(2)) HOLD_CORNER=fast HOLD_SPEF=$(1)/views/kgen.spef HOLD_REPORT=$$@.new \
	    HOLD_EXCLUDE=$(1)/hold_buffers_excluded.txt $(PNR) flow/hold_buffers.tcl > $(1)/hold_buffers_fast_$$$$round.log 2>&1 \
	    && status=0 || status=$$$$?; \
	  grep "^hold_buffers:" $(1)/hold_buffers_fast_$$$$round.log || true; \
	  if [ $$$$status -eq 0 ]; then mv $$@.new $$@; head -3 $$@; exit 0; fi; \
	  if [ $$$$status -ne 3 ]; then tail -20 $(1)/hold_buffers_fast_$$$$round.log; exit 1; fi; \
	done; \
	echo "hold_buffers: no list passed the removal test in $(HOLD_ROUNDS) rounds" >&2; exit 1

$$(eval $$(call inputs_of,$(1)/hold_buffers_bad.txt,$(1)/hold_buffers_fast.txt))
$(1)/hold_buffers_bad.txt:
	$$($(2)) HOLD_CORNER=fast HOLD_SPEF=$(1)/views/kgen.spef HOLD_REPORT=$(1)/hold_buffers_bad.list \
	    HOLD_EXCLUDE=$(1)/hold_buffers_excluded.txt HOLD_FORCE=auto $(PNR) flow/hold_buffers.tcl \
	    > $(1)/hold_buffers_bad.log 2>&1 && status=0 || status=$$$$?; \
	grep "^hold_buffers:" $(1)/hold_buffers_bad.log || true; \
	if [ $$$$status -ne 1 ] || ! grep -q "^hold_buffers: FAILED: the removal test rejects" $(1)/hold_buffers_bad.log; then \
	  echo "hold_buffers: the bad case was not rejected (exit code $$$$status)" >&2; exit 1; fi
	grep "^hold_buffers:" $(1)/hold_buffers_bad.log > $$@
	grep "^lost:" $(1)/hold_buffers_bad.list >> $$@
endef
$(eval $(call hold_report,$(BACKEND_DIR),BACKEND_ENV))

# Where the hold buffers of a routed folder came from (runs/hold-cause.rst). Each endpoint's worst hold
# path at the fast corner is tabled with sign-off's wires of the last sign-off run, with each stage's
# estimate on the final layout, and on the stages' own databases with their own wires; then
# scripts/hold_stages.py writes the tables. HOLD_CAUSE_PATHS names endpoints whose paths are written in full.
HOLD_CAUSE_PATHS ?=
# The margin of the stages that made the layout, and the count that the tables use (the build's own by
# default; runs/hold-cause.rst judged release 1.1 with its 10 ps margin, HOLD_MARGIN=10)
HOLD_CAUSE_MARGIN ?= 12
HOLD_CAUSE_COUNT ?= $(BACKEND_DIR)/hold_buffers_fast.txt
# $(call hold_endpoints,FOLDER,ENVIRONMENT,TABLE,DATABASE,WIRES)
define hold_endpoints
	$($(2)) HOLD_DB=$(4) HOLD_PARASITICS=$(5) HOLD_OUTPUT=$(1)/hold-cause/$(3).tsv HOLD_SLACK_MAX=100000 \
	    HOLD_PATHS='$(HOLD_CAUSE_PATHS)' $(PNR) flow/hold_endpoints.tcl > $(1)/hold-cause/$(3).log 2>&1 \
	    || { tail -20 $(1)/hold-cause/$(3).log; exit 1; }
	@tail -1 $(1)/hold-cause/$(3).log

endef

# $(call hold_final_tables,FOLDER,ENVIRONMENT,SIGN-OFF SPEF)
define hold_final_tables
	@test -s $(3) || { echo "hold-cause: no sign-off parasitics $(3): run sign-off first" >&2; exit 1; }
	@mkdir -p $(1)/hold-cause
	$(call hold_endpoints,$(1),$(2),final_signoff,$(1)/kgen.odb,$(3))
	$(call hold_endpoints,$(1),$(2),final_placement,$(1)/kgen.odb,placement)
	$(call hold_endpoints,$(1),$(2),final_global,$(1)/kgen.odb,global_routing)
	$(call hold_endpoints,$(1),$(2),final_extraction,$(1)/kgen.odb,extraction)
endef

# The frozen layout's repairing stages, each with its netlist, its own endpoint table and its kind of wires
HOLD_CAUSE_FROZEN_STAGES = \
    --stage "clock tree=$(BACKEND_DIR)/6_cts.v=$(BACKEND_DIR)/hold-cause/cts_placement.tsv=placement" \
    --stage "global route=$(BACKEND_DIR)/7_global_route.v=$(BACKEND_DIR)/hold-cause/gr_global.tsv=global" \
    --stage "routed=$(BACKEND_DIR)/8_eco.v=$(BACKEND_DIR)/hold-cause/final_extraction.tsv=extraction"

.PHONY: hold-cause
hold-cause: $(BACKEND_DIR)/hold_buffers_fast.txt
	$(call hold_final_tables,$(BACKEND_DIR),BACKEND_ENV,$(BUILD)/signoff/kgen/parasitics/FF.spef)
	$(call hold_endpoints,$(BACKEND_DIR),BACKEND_ENV,cts_placement,$(BACKEND_DIR)/6_cts.odb,placement)
	$(call hold_endpoints,$(BACKEND_DIR),BACKEND_ENV,gr_before,$(BACKEND_DIR)/6_cts.odb,global_route)
	$(call hold_endpoints,$(BACKEND_DIR),BACKEND_ENV,gr_global,$(BACKEND_DIR)/7_global_route.odb,global_routing)
	$(call hold_endpoints,$(BACKEND_DIR),BACKEND_ENV,dr_extraction,$(BACKEND_DIR)/8_detail_route.odb,extraction)
	python3 scripts/hold_stages.py --signoff $(BACKEND_DIR)/hold-cause/final_signoff.tsv \
	    $(foreach wires,placement global extraction,--estimate $(wires)=$(BACKEND_DIR)/hold-cause/final_$(wires).tsv) \
	    $(HOLD_CAUSE_FROZEN_STAGES) \
	    --before "global route=$(BACKEND_DIR)/hold-cause/gr_before.tsv=$(HOLD_CAUSE_MARGIN)" \
	    --count $(HOLD_CAUSE_COUNT) --final $(BACKEND_DIR)/kgen.v | tee $(BACKEND_DIR)/hold-cause/tables.rst
