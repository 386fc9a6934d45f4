# Netlist checks

NETLIST_WORK := build/netlist_checks
NETLIST_SIM ?= tools/netlist_sim.sh
NETLIST_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
NETLIST_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
NETLIST_TIMEOUT ?= 900
comma := ,

# Netlists of the flow
CHECK_SYNTH_NETLIST ?= build/flow/synth/bolide_vcu.v
CHECK_PLACED_DEF ?= build/flow/3_place.def
CHECK_PLACED_NETLIST := $(NETLIST_WORK)/3_place.v
CHECK_FINAL_NETLIST ?= build/flow/orfs/results/asap7/bolide_vcu/base/6_final.v
CHECK_FINAL_DEF ?= build/flow/6_final.def

# What each check reads; the final design unless named on the command line
SCAN_NETLIST ?= $(CHECK_FINAL_NETLIST)
BIST_NETLIST ?= $(CHECK_FINAL_NETLIST)
SLVT_DESIGN ?= $(CHECK_FINAL_DEF)

# Cell models from the kit's Liberty, the project's clock gate, and the macro models
NETLIST_CELLS := build/netlist_checks/cells/asap7_cells.v
NETLIST_MODELS = tb/netlist/cells/vcu_icg_cell.sv $(NETLIST_CELLS) tb/models/vcu_macro_pkg.sv \
                 tb/models/fakeram_256x64.sv tb/models/fakeram7_128x64.sv

SCAN_CHECK = python3 scripts/netlist/scan_check.py --simulator $(NETLIST_SIM) --timeout $(NETLIST_TIMEOUT) \
             --cells tb/netlist/cells/vcu_icg_cell.sv $(NETLIST_CELLS) \
             --macros tb/models/vcu_macro_pkg.sv tb/models/fakeram_256x64.sv tb/models/fakeram7_128x64.sv \
             --harness tb/netlist/vcu_scan_tb.sv
SIM_CHECK = python3 scripts/netlist/sim_check.py --simulator $(NETLIST_SIM) --timeout $(NETLIST_TIMEOUT)
XCHECK = $(SIM_CHECK) --tag XCHECK --top vcu_xcheck_tb --files $(NETLIST_MODELS) tb/netlist/vcu_xcheck_tb.sv
BIST_CHECK = $(SIM_CHECK) --tag BIST --top vcu_bist_tb --files $(NETLIST_MODELS) tb/netlist/vcu_bist_tb.sv

# The solid pass from test_mbist, and a pass with background 1 from APB that must flag the faulty bank
BIST_RUNS := --run solid= \
             --run coupling_fault="+background=1 +fault_macro=u_lane[3].u_bank.u_macro +fault_word=17 \
               +fault_aggressor=1 +fault_victim=0 +expect_fail=008"

.PHONY: netlist-checks netlist-scan netlist-xcheck netlist-bist netlist-slvt netlist-placed netlist-check-cases

netlist-checks: netlist-scan netlist-xcheck netlist-bist netlist-slvt

$(NETLIST_CELLS): scripts/netlist/cell_models.sh
	VCU_LIB_DIR=$(NETLIST_PLATFORM)/lib/NLDM scripts/netlist/cell_models.sh $@

# Netlist of the placed design, written from its DEF
netlist-placed:
	@test -f $(CHECK_PLACED_DEF) || { echo "netlist: FAIL, no placed DEF at $(CHECK_PLACED_DEF)"; exit 1; }
	mkdir -p $(NETLIST_WORK)
	VCU_PLATFORM_DIR=$(NETLIST_PLATFORM) VCU_DEF=$(CHECK_PLACED_DEF) VCU_VERILOG=$(CHECK_PLACED_NETLIST) \
	  timeout $(NETLIST_TIMEOUT) $(OPENROAD_VIEW_EXE) -exit -no_splash -threads 1 scripts/netlist/write_netlist.tcl \
	  > $(NETLIST_WORK)/write_netlist.log 2>&1 || { tail -5 $(NETLIST_WORK)/write_netlist.log; exit 1; }
	@grep "^netlist:" $(NETLIST_WORK)/write_netlist.log

netlist-scan: $(NETLIST_CELLS)
	$(SCAN_CHECK) --work $(NETLIST_WORK)/scan $(SCAN_NETLIST)

netlist-xcheck: $(NETLIST_CELLS)
	$(XCHECK) --work $(NETLIST_WORK)/xcheck_rtl --design $(NETLIST_RTL)
	$(XCHECK) --work $(NETLIST_WORK)/xcheck_synth --snapshot --design $(CHECK_SYNTH_NETLIST)

netlist-bist: $(NETLIST_CELLS)
	$(BIST_CHECK) --work $(NETLIST_WORK)/bist --snapshot --design $(BIST_NETLIST) $(BIST_RUNS)

netlist-slvt:
	python3 scripts/netlist/slvt_check.py $(SLVT_DESIGN)

# Each check on its own bad input: it must fail, and for the expected reason
# $(1): case name, $(2): command, $(3): line that the failure must print
define netlist_case
	@if $(2) > $(NETLIST_WORK)/case_$(1).log 2>&1; then \
	  echo "netlist case $(1): passed a bad input"; exit 1; \
	elif grep -q "$(3)" $(NETLIST_WORK)/case_$(1).log; then \
	  echo "netlist case $(1): caught ($$(grep -m1 "$(3)" $(NETLIST_WORK)/case_$(1).log))"; \
	else \
	  tail -5 $(NETLIST_WORK)/case_$(1).log; echo "netlist case $(1): failed without the expected message"; exit 1; \
	fi
endef

# Apply a damage script to a netlist, and stop if it changed nothing
# $(1): sed script, $(2): netlist, $(3): damaged copy
define netlist_damage
	@test -f $(2) || { echo "netlist case: FAIL, no netlist at $(2)"; exit 1; }
	sed -f $(1) $(2) > $(3)
	@if cmp -s $(2) $(3); then echo "netlist case: FAIL, $(1) changed nothing in $(2)"; exit 1; fi
endef

netlist-check-cases: $(NETLIST_CELLS)
	mkdir -p $(NETLIST_WORK)/cases
	$(call netlist_case,scan_missing,$(SCAN_CHECK) --work $(NETLIST_WORK)/cases/scan_missing \
	  $(NETLIST_WORK)/cases/no_such_netlist.v,scan: FAIL$(comma) no netlist)
	$(call netlist_damage,tests/cases/netlist/scan_chain_broken.sed,$(SCAN_NETLIST),$(NETLIST_WORK)/cases/scan_broken.v)
	$(call netlist_case,scan_broken,$(SCAN_CHECK) --work $(NETLIST_WORK)/cases/scan_broken \
	  $(NETLIST_WORK)/cases/scan_broken.v,CHAIN 7 BROKEN)
	$(call netlist_damage,tests/cases/netlist/xcheck_credit_no_reset.sed,$(CHECK_SYNTH_NETLIST),$(NETLIST_WORK)/cases/xcheck.v)
	$(call netlist_case,xcheck_no_reset,$(XCHECK) --work $(NETLIST_WORK)/cases/xcheck \
	  --design $(NETLIST_WORK)/cases/xcheck.v,ps: link_credit is x)
	$(call netlist_case,bist_fault,$(BIST_CHECK) --work $(NETLIST_WORK)/cases/bist --snapshot --design $(BIST_NETLIST) \
	  --run fault_expected_pass=@tests/cases/netlist/bist_fault_expected_pass.args,failing macros 008$(comma) expected 000)
	$(call netlist_case,slvt_share,python3 scripts/netlist/slvt_check.py tests/cases/netlist/slvt_over_share.def,over 32%)

