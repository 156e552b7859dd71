# Verification outside the sign-off command, included by the top Makefile

VERIFY_DIR := $(BUILD)/verify
SIM_OPTIONS := -f tools/fourstate/options.f
# +zeroize for the ECO's sources and netlists
FOURSTATE_FLAGS ?=
export FLOW_HOME

.PHONY: equiv fourstate fourstate-rtl fourstate-case fourstate-netlist fourstate-netlist-case scan-shift scan-shift-case verify

verify: equiv fourstate fourstate-case scan-shift scan-shift-case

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

# Four-state reset run, on the RTL and on the synthesized netlist
fourstate: fourstate-rtl $(SYN_DIR)/kgen.v
	$(call rvt_copy,$(SYN_DIR)/kgen.v,$(VERIFY_DIR)/fourstate/netlist.v)
	$(SIMULATE) $(SIM_OPTIONS) -f tools/fourstate/kgen_reset.f $(FOURSTATE_FLAGS) $(VERIFY_DIR)/fourstate/netlist.v \
	    > $(VERIFY_DIR)/fourstate/netlist.log 2>&1 || { tail -25 $(VERIFY_DIR)/fourstate/netlist.log; exit 1; }
	@grep "^fourstate: PASS" $(VERIFY_DIR)/fourstate/netlist.log

fourstate-rtl:
	$(call need_rtl,fourstate)
	@mkdir -p $(VERIFY_DIR)/fourstate
	$(SIMULATE) $(SIM_OPTIONS) -f tools/fourstate/kgen_reset.f $(FOURSTATE_FLAGS) $(RTL_FILES) \
	    > $(VERIFY_DIR)/fourstate/rtl.log 2>&1 || { tail -25 $(VERIFY_DIR)/fourstate/rtl.log; exit 1; }
	@grep "^fourstate: PASS" $(VERIFY_DIR)/fourstate/rtl.log

# Four-state reset run on a stitched netlist: the routed one in `make signoff`, the placed one in
# CI. scan_out is left out of the compared outputs, since each chain ends in a datapath flop without
# reset; every other output must be known after reset.
FOURSTATE_NETLIST ?= $(BACKEND_DIR)/kgen.v
FOURSTATE_NETLIST_DIR := $(VERIFY_DIR)/fourstate_netlist

fourstate-netlist: $(FOURSTATE_NETLIST)
	$(call rvt_copy,$(FOURSTATE_NETLIST),$(FOURSTATE_NETLIST_DIR)/netlist.v)
	$(SIMULATE) $(SIM_OPTIONS) -f tools/fourstate/kgen_reset.f +no_scan_out $(FOURSTATE_FLAGS) $(FOURSTATE_NETLIST_DIR)/netlist.v \
	    > $(FOURSTATE_NETLIST_DIR)/netlist.log 2>&1 || { tail -25 $(FOURSTATE_NETLIST_DIR)/netlist.log; exit 1; }
	@grep "^fourstate: PASS" $(FOURSTATE_NETLIST_DIR)/netlist.log

# The run must fail on a copy of that netlist whose irq driver has open inputs
fourstate-netlist-case: $(FOURSTATE_NETLIST)
	$(call rvt_copy,$(FOURSTATE_NETLIST),$(FOURSTATE_NETLIST_DIR)/case_source.v)
	python3 tests/cases/gen_fourstate_netlist_case.py --netlist $(FOURSTATE_NETLIST_DIR)/case_source.v \
	    --port irq --output $(FOURSTATE_NETLIST_DIR)/case.v
	@if $(SIMULATE) $(SIM_OPTIONS) -f tools/fourstate/kgen_reset.f +no_scan_out $(FOURSTATE_FLAGS) $(FOURSTATE_NETLIST_DIR)/case.v \
	    > $(FOURSTATE_NETLIST_DIR)/case.log 2>&1; then tail -5 $(FOURSTATE_NETLIST_DIR)/case.log; \
	    echo "fourstate-netlist-case: the four-state run passed an unknown irq" >&2; exit 1; fi
	@grep -q "^fourstate: FAIL" $(FOURSTATE_NETLIST_DIR)/case.log && grep -q "control output unknown.* irq x" $(FOURSTATE_NETLIST_DIR)/case.log || \
	    { tail -20 $(FOURSTATE_NETLIST_DIR)/case.log; echo "fourstate-netlist-case: the run failed for another reason" >&2; exit 1; }
	@echo "fourstate-netlist-case: the four-state run rejects an unknown irq on the netlist"

# The four-state run must fail on a copy of the RTL whose interrupt status register has lost its
# reset, so that irq is unknown once the interrupts are enabled
FOURSTATE_CASE_DIR := $(VERIFY_DIR)/fourstate_case

fourstate-case:
	$(call need_rtl,fourstate-case)
	@rm -rf $(FOURSTATE_CASE_DIR)
	@mkdir -p $(FOURSTATE_CASE_DIR)/rtl
	cp $(RTL_FILES) $(FOURSTATE_CASE_DIR)/rtl/
	sed -i "/irq_status <= 3'd0;/d" $(FOURSTATE_CASE_DIR)/rtl/kgen_regs.sv
	@! cmp -s rtl/kgen_regs.sv $(FOURSTATE_CASE_DIR)/rtl/kgen_regs.sv || { echo "fourstate-case: the reset line was not found" >&2; exit 1; }
	@if $(SIMULATE) $(SIM_OPTIONS) -f tools/fourstate/kgen_reset.f $(addprefix $(FOURSTATE_CASE_DIR)/rtl/,$(notdir $(RTL_FILES))) \
	    > $(FOURSTATE_CASE_DIR)/rtl.log 2>&1; then tail -5 $(FOURSTATE_CASE_DIR)/rtl.log; \
	    echo "fourstate-case: the four-state run passed an unknown irq" >&2; exit 1; fi
	@grep -q "^fourstate: FAIL" $(FOURSTATE_CASE_DIR)/rtl.log && grep -q "control output unknown.* irq x" $(FOURSTATE_CASE_DIR)/rtl.log || \
	    { tail -20 $(FOURSTATE_CASE_DIR)/rtl.log; echo "fourstate-case: the run failed for another reason" >&2; exit 1; }
	@echo "fourstate-case: the four-state run rejects an unknown irq"

# Scan shift through every chain of the stitched netlist: by default the placed one, and in
# `make signoff` the final routed netlist (SCAN_NETLIST)
SCAN_STAGE ?= 5_detail_place
SCAN_NETLIST ?= $(FLOW_DIR)/$(SCAN_STAGE).v
SCAN_CHAINS ?= $(FLOW_DIR)/scan_chains.txt

scan-shift: $(SCAN_NETLIST)
	$(call rvt_copy,$(SCAN_NETLIST),$(VERIFY_DIR)/scan/netlist.v)
	rm -f $(VERIFY_DIR)/scan/trace.txt
	$(SIMULATE) $(SIM_OPTIONS) -f tools/fourstate/kgen_scan.f +trace=$(VERIFY_DIR)/scan/trace.txt \
	    $(VERIFY_DIR)/scan/netlist.v > $(VERIFY_DIR)/scan/simulation.log 2>&1 || \
	    { tail -25 $(VERIFY_DIR)/scan/simulation.log; exit 1; }
	python3 scripts/scan_shift.py --trace $(VERIFY_DIR)/scan/trace.txt --chains $(SCAN_CHAINS)

# The scan-shift check must fail on a trace with a chain stuck at 0 and a chain three flops long
scan-shift-case:
	@mkdir -p $(VERIFY_DIR)/scan
	@if python3 scripts/scan_shift.py --trace tests/cases/scan_bad_trace.txt --chains tests/cases/scan_bad_chains.txt \
	    --min-bits 16 > $(VERIFY_DIR)/scan/case.log 2>&1; then cat $(VERIFY_DIR)/scan/case.log; \
	    echo "scan-shift-case: the check passed a broken chain" >&2; exit 1; fi
	@grep -q "FAIL: chain 5: bit 1 of the pattern came out as 0" $(VERIFY_DIR)/scan/case.log && \
	    grep -q "FAIL: chains are unbalanced: lengths 4 to 7" $(VERIFY_DIR)/scan/case.log || \
	    { cat $(VERIFY_DIR)/scan/case.log; echo "scan-shift-case: the check failed for another reason" >&2; exit 1; }
	@echo "scan-shift-case: the check rejects a stuck chain and an unbalanced one"
