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

# Hand-off views: abstract, timing views by corner, parasitics, netlist and the mode constraints
VIEWS_DIR := $(BACKEND_DIR)/views
VIEW_CORNERS := slow typical fast
VIEWS := $(VIEWS_DIR)/kgen.lef $(VIEWS_DIR)/kgen.spef $(VIEWS_DIR)/kgen.v \
    $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/kgen_$(corner).lib) \
    $(VIEWS_DIR)/kgen.gds $(VIEWS_DIR)/func.sdc $(VIEWS_DIR)/shift.sdc

views: $(VIEWS)

$(eval $(call inputs_of,$(VIEWS_DIR)/kgen.spef,flow/views.tcl $(BACKEND_DIR)/kgen.def $(BACKEND_COMMON)))
$(VIEWS_DIR)/kgen.lef $(VIEWS_DIR)/kgen.spef &: $(VIEWS_DIR)/kgen.spef.inputs
	@mkdir -p $(VIEWS_DIR)
	$(BACKEND_ENV) VIEW=abstract $(PNR) flow/views.tcl > $(VIEWS_DIR)/abstract.log 2>&1 || { tail -20 $(VIEWS_DIR)/abstract.log; exit 1; }

# The timing views take a copy of the functional constraints without the driving cell, which
# would otherwise be counted into every arc of the model. Each corner is written in a session
# of its own, because with several corners loaded every view gets the slow clock-to-output.
$(eval $(call inputs_of,$(VIEWS_DIR)/view.sdc,constraints/func.sdc))
$(VIEWS_DIR)/view.sdc:
	@mkdir -p $(VIEWS_DIR)
	grep -v set_driving_cell constraints/func.sdc > $@

define timing_view
$$(eval $$(call inputs_of,$(VIEWS_DIR)/kgen_$(1).lib,flow/views.tcl $(VIEWS_DIR)/kgen.spef $(VIEWS_DIR)/view.sdc $(BACKEND_COMMON)))
$(VIEWS_DIR)/kgen_$(1).lib:
	$(BACKEND_ENV) VIEW=timing VIEW_CORNER=$(1) VIEW_SDC=$(VIEWS_DIR)/view.sdc $(PNR) flow/views.tcl \
	    > $(VIEWS_DIR)/timing_$(1).log 2>&1 || { tail -20 $(VIEWS_DIR)/timing_$(1).log; exit 1; }
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_view,$(corner))))

$(eval $(call inputs_of,$(VIEWS_DIR)/kgen.v,$(BACKEND_DIR)/kgen.def $(BACKEND_DIR)/kgen.v))
$(VIEWS_DIR)/kgen.v:
	@mkdir -p $(VIEWS_DIR)
	cp $(BACKEND_DIR)/kgen.v $@

$(eval $(call inputs_of,$(VIEWS_DIR)/kgen.gds,$(BACKEND_DIR)/kgen.gds))
$(VIEWS_DIR)/kgen.gds:
	@mkdir -p $(VIEWS_DIR)
	cp $(BACKEND_DIR)/kgen.gds $@

define mode_constraints
$$(eval $$(call inputs_of,$(VIEWS_DIR)/$(1).sdc,constraints/$(1).sdc))
$(VIEWS_DIR)/$(1).sdc:
	@mkdir -p $(VIEWS_DIR)
	cp constraints/$(1).sdc $$@
endef
$(foreach mode,func shift,$(eval $(call mode_constraints,$(mode))))

clean-backend:
	rm -rf $(BACKEND_DIR)

# The clock trees by corner on the hand-off parasitics, one corner a session
CLOCK_REPORTS := $(BACKEND_DIR)/clock_report_slow.txt $(BACKEND_DIR)/clock_report_fast.txt
clock-report: $(CLOCK_REPORTS)

define clock_report
$$(eval $$(call inputs_of,$(BACKEND_DIR)/clock_report_$(1).txt,flow/clock_report.tcl $(BACKEND_DIR)/kgen.def $(VIEWS_DIR)/kgen.spef $(BACKEND_COMMON)))
$(BACKEND_DIR)/clock_report_$(1).txt:
	$(BACKEND_ENV) CLOCK_CORNER=$(1) CLOCK_SPEF=$(VIEWS_DIR)/kgen.spef CLOCK_REPORT=$$@.new $(PNR) flow/clock_report.tcl \
	    > $(BACKEND_DIR)/clock_report_$(1).log 2>&1 || { rm -f $$@.new; tail -20 $(BACKEND_DIR)/clock_report_$(1).log; exit 1; }
	mv $$@.new $$@
	@cat $$@
endef
$(foreach corner,slow fast,$(eval $(call clock_report,$(corner))))

# Hold buffers that the timer no longer needs, by corner, on the hand-off parasitics
HOLD_REPORTS := $(BACKEND_DIR)/hold_buffers_slow.txt $(BACKEND_DIR)/hold_buffers_fast.txt
hold-buffers: $(HOLD_REPORTS)

define hold_report
$$(eval $$(call inputs_of,$(BACKEND_DIR)/hold_buffers_$(1).txt,flow/hold_buffers.tcl $(BACKEND_DIR)/kgen.def $(VIEWS_DIR)/kgen.spef $(BACKEND_COMMON)))
$(BACKEND_DIR)/hold_buffers_$(1).txt:
	$(BACKEND_ENV) HOLD_CORNER=$(1) HOLD_SPEF=$(VIEWS_DIR)/kgen.spef HOLD_REPORT=$$@.new $(PNR) flow/hold_buffers.tcl \
	    > $(BACKEND_DIR)/hold_buffers_$(1).log 2>&1 || { rm -f $$@.new; tail -20 $(BACKEND_DIR)/hold_buffers_$(1).log; exit 1; }
	mv $$@.new $$@
	@head -1 $$@
endef
$(foreach corner,slow fast,$(eval $(call hold_report,$(corner))))
