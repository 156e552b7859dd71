# Verification outside the sign-off command, included by the top Makefile

VERIFY_DIR := $(BUILD)/verify
SIM_OPTIONS := -f tools/fourstate/options.f
export FLOW_HOME

.PHONY: equiv fourstate scan-shift verify

verify: equiv fourstate scan-shift

define need_rtl
	@test -n "$(RTL_FILES)" || { echo "$(1): no RTL files, design.json is missing or lists none" >&2; exit 1; }
endef

# The kit's cell models are RVT only. LVT and SLVT cells have the same function, so the simulated
# copy of a netlist names each cell by its RVT twin.
define rvt_copy
	@mkdir -p $(dir $(2))
	sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(1) > $(2)
endef

# Equivalence of the last netlist through global placement with the RTL. A proof takes under a
# minute, but a real difference can also end as no answer once the budget is spent, so the budget
# is kept well inside the CI time.
EQUIV_STAGE ?= 4_global_place
EQUIV_THREADS ?= 4
EQUIV_BUDGET ?= 300

equiv: $(FLOW_DIR)/$(EQUIV_STAGE).odb
	$(call need_rtl,equiv)
	python3 tools/equiv/equiv.py --netlist $(FLOW_DIR)/$(EQUIV_STAGE).v --work $(VERIFY_DIR)/equiv \
	    --stages $(dir $(FLOW_NETLIST))stages --remove-port scan_out --threads $(EQUIV_THREADS) \
	    --budget $(EQUIV_BUDGET) $(RTL_FILES)

# Four-state reset run, on the RTL and on the synthesized netlist. The stitched netlist is left out
# because there scan_out shows the last flop of each chain, and most of those are datapath flops
# with no reset.
fourstate: $(SYN_DIR)/kgen.v
	$(call need_rtl,fourstate)
	@mkdir -p $(VERIFY_DIR)/fourstate
	$(SIMULATE) $(SIM_OPTIONS) -f tools/fourstate/kgen_reset.f $(RTL_FILES) \
	    > $(VERIFY_DIR)/fourstate/rtl.log 2>&1 || { tail -25 $(VERIFY_DIR)/fourstate/rtl.log; exit 1; }
	@grep "^fourstate: PASS" $(VERIFY_DIR)/fourstate/rtl.log
	$(call rvt_copy,$(SYN_DIR)/kgen.v,$(VERIFY_DIR)/fourstate/netlist.v)
	$(SIMULATE) $(SIM_OPTIONS) -f tools/fourstate/kgen_reset.f $(VERIFY_DIR)/fourstate/netlist.v \
	    > $(VERIFY_DIR)/fourstate/netlist.log 2>&1 || { tail -25 $(VERIFY_DIR)/fourstate/netlist.log; exit 1; }
	@grep "^fourstate: PASS" $(VERIFY_DIR)/fourstate/netlist.log

# Scan shift through every chain of the stitched netlist: by default the placed one, and in
# `make signoff` the final routed netlist (SCAN_NETLIST)
SCAN_STAGE ?= 5_detail_place
SCAN_NETLIST ?= $(FLOW_DIR)/$(SCAN_STAGE).v

scan-shift: $(SCAN_NETLIST)
	$(call rvt_copy,$(SCAN_NETLIST),$(VERIFY_DIR)/scan/netlist.v)
	rm -f $(VERIFY_DIR)/scan/trace.txt
	$(SIMULATE) $(SIM_OPTIONS) -f tools/fourstate/kgen_scan.f +trace=$(VERIFY_DIR)/scan/trace.txt \
	    $(VERIFY_DIR)/scan/netlist.v > $(VERIFY_DIR)/scan/simulation.log 2>&1 || \
	    { tail -25 $(VERIFY_DIR)/scan/simulation.log; exit 1; }
	python3 scripts/scan_shift.py --trace $(VERIFY_DIR)/scan/trace.txt --chains $(FLOW_DIR)/scan_chains.txt
