# Release 1.1: read-and-clear counters, as a functional ECO on release 1.0's routed database

include tools/eco.mk

ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_VARIANT := eco
ECO_SYNTH := $(ECO_BUILD)/synth
ECO_NETLIST := $(ECO_SYNTH)/$(DESIGN_TOP).v

# Sources of release 1.0 that the patches apply to
ECO_BASE_FILES := design.json $(wildcard rtl/*.sv) $(wildcard tb/*.sv) tb/tb.mk $(wildcard tb/*/*.sv) \
                  $(wildcard tb/netlist/*/*.sv)

.PHONY: eco-src eco-synth

# Copy release 1.0's RTL, testbench and design file, apply the patches, and point the copied design
# file at the copies
eco-src:
	@$(STAGE) $(ECO_STAMPS)/src.sha $(ECO_BASE_FILES) $(ECO_PATCHES) eco/eco.mk -- $(MAKE) --no-print-directory do-eco-src

do-eco-src:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  echo "Applying $$patch"; patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; \
	done
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  fix = lambda p: sys.argv[2] + "/" + p if p.startswith(("rtl/", "tb/")) else p; \
	  d["files"] = [fix(p) for p in d["files"]]; d["bench"]["files"] = [fix(p) for p in d["bench"]["files"]]; \
	  json.dump(d, open(sys.argv[1], "w"), indent=2)' $(ECO_SRC)/design.json $(ECO_SRC)

ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))' 2>/dev/null)

# Synthesis of the patched RTL in its own folder, with release 1.0's script and constraints
eco-synth: eco-src
	@$(STAGE) $(ECO_STAMPS)/synth.sha $(ECO_STAMPS)/src.sha tools/synth.tcl tools/tools.mk constraints/flow.sdc \
	  constraints/bolide_vcu.sdc -- $(MAKE) --no-print-directory do-eco-synth

# The synthesis call reads the design's sources from RTL_FILES, so a sub-make names the copies
do-eco-synth:
	mkdir -p $(ECO_SYNTH)
	$(MAKE) --no-print-directory eco-synth-run RTL_FILES="$(ECO_RTL_FILES)"

eco-synth-run:
	$(call synth_netlist,$(abspath $(ECO_NETLIST)),$(abspath $(ECO_SYNTH)/stages),constraints/flow.sdc)

# Registers whose next state the patch changes, from a comparison of the two syntheses
ECO_CHANGED := $(ECO_BUILD)/changed_registers.txt
ECO_COMPARE_LIBS := $(filter-out %FAKE.lib,$(wildcard $(LIB_DIR)/asap7sc7p5t_*_LVT_SS_*.lib*)) \
                    $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_128x64.lib
eco-registers: eco-synth synth
	@$(STAGE) $(ECO_STAMPS)/registers.sha $(ECO_STAMPS)/synth.sha $(STAMPS)/synth.sha tools/compare_registers.sh tools/eco.mk -- \
	  $(call compare_registers,$(ECO_BUILD)/compare,$(ECO_NETLIST),$(NETLIST),$(ECO_COMPARE_LIBS),$(ECO_CHANGED))

# The ECO's own flow variant and build folder; the release 1.0 targets run there through a sub-make
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) FLOW_VARIANT=$(ECO_VARIANT)
ECO_RESULTS := $(ECO_BUILD)/orfs/results/asap7/$(DESIGN_TOP)/$(ECO_VARIANT)
ECO_REPORTS := $(ECO_BUILD)/reports

# Start from a copy of release 1.0's routed database; its DEF is the frozen start
eco-start: final eco-synth
	@$(STAGE) $(ECO_STAMPS)/start.sha $(STAMPS)/final.sha $(ECO_STAMPS)/synth.sha -- $(MAKE) --no-print-directory do-eco-start

do-eco-start:
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/eco_0_start.odb
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/eco_0_start.sdc
	cp $(BUILD)/6_final.def $(ECO_BUILD)/start.def
	cp $(ECO_NETLIST) $(ECO_RESULTS)/1_2_yosys.v
	cp $(RESULTS)/1_2_yosys.sdc $(ECO_RESULTS)/1_2_yosys.sdc

# One step of the ECO: a script from one saved database to the next
ECO_STEP = $(ECO_MAKE) eco-step
eco-step:
	$(ORFS) run RUN_SCRIPT=$(abspath $(ECO_SCRIPT)) RUN_LOG_NAME_STEM=$(ECO_OUT) VCU_ECO_IN=$(ECO_IN) \
	  VCU_ECO_OUT=$(ECO_OUT) VCU_ECO_CHANGED=$(abspath $(or $(ECO_CHANGED_LIST),$(ECO_CHANGED))) \
	  VCU_ECO_REPORT=$(abspath $(ECO_REPORTS))/$(ECO_OUT).txt VCU_ECO_REPORTS=$(abspath $(ECO_REPORTS)) \
	  > $(ECO_BUILD)/$(ECO_OUT).log 2>&1 || { tail -30 $(ECO_BUILD)/$(ECO_OUT).log; exit 1; }
	@grep "^ECO:" $(ECO_BUILD)/$(ECO_OUT).log | grep -v "^ECO: placed " || true

eco-edit: eco-start eco-registers
	@$(STAGE) $(ECO_STAMPS)/edit.sha $(ECO_STAMPS)/start.sha $(ECO_STAMPS)/registers.sha eco/edit.tcl -- \
	  $(ECO_STEP) ECO_SCRIPT=eco/edit.tcl ECO_IN=eco_0_start ECO_OUT=eco_1_edit

eco-place: eco-edit
	@$(STAGE) $(ECO_STAMPS)/place.sha $(ECO_STAMPS)/edit.sha eco/place.tcl -- \
	  $(ECO_STEP) ECO_SCRIPT=eco/place.tcl ECO_IN=eco_1_edit ECO_OUT=eco_2_place

eco-repair: eco-place
	@$(STAGE) $(ECO_STAMPS)/repair.sha $(ECO_STAMPS)/place.sha eco/repair.tcl -- \
	  $(ECO_STEP) ECO_SCRIPT=eco/repair.tcl ECO_IN=eco_2_place ECO_OUT=eco_3_repair

eco-fill: eco-repair
	@$(STAGE) $(ECO_STAMPS)/fill.sha $(ECO_STAMPS)/repair.sha eco/fill.tcl -- \
	  $(ECO_STEP) ECO_SCRIPT=eco/fill.tcl ECO_IN=eco_3_repair ECO_OUT=eco_4_fill

eco-route: eco-fill
	@$(STAGE) $(ECO_STAMPS)/route.sha $(ECO_STAMPS)/fill.sha eco/route.tcl -- \
	  $(ECO_STEP) ECO_SCRIPT=eco/route.tcl ECO_IN=eco_4_fill ECO_OUT=5_route

# Final report, parasitics and GDS of the ECO's layout, as release 1.0's final stage makes them
eco-final: eco-route
	@scripts=$$($(STAGE_SCRIPTS) final) && \
	$(STAGE) $(ECO_STAMPS)/final.sha $(ECO_STAMPS)/route.sha $$scripts -- $(ECO_MAKE) do-eco-final

do-eco-final:
	$(ORFS) do-final do-gds
	$(MAKE) --no-print-directory stage-def STAGE_NAME=6_final STAGE_SDC=6_final.sdc

# Equivalence of the ECO's routed netlist with the patched RTL, and its failure against release 1.0's
ECO_LOGIC_NETLIST := $(ECO_BUILD)/6_final_logic.v
eco-netlist: eco-final
	@$(STAGE) $(ECO_STAMPS)/netlist.sha $(ECO_STAMPS)/final.sha flow/write_netlist.tcl -- \
	  $(ECO_MAKE) equiv-netlist-run EQUIV_STAGE=6_final EQUIV_NETLIST=$(abspath $(ECO_LOGIC_NETLIST))

equiv-netlist-run:
	$(ORFS) run RUN_SCRIPT=$(abspath flow/write_netlist.tcl) RUN_LOG_NAME_STEM=$(EQUIV_STAGE)_netlist \
	  VCU_STAGE_ODB=$(EQUIV_STAGE).odb VCU_STAGE_SDC=$(EQUIV_STAGE).sdc VCU_VERILOG=$(EQUIV_NETLIST)

eco-equiv: eco-netlist
	$(MAKE) --no-print-directory eco-equiv-run RTL_FILES="$(ECO_RTL_FILES)"

eco-equiv-run:
	$(call equiv_check,$(ECO_BUILD)/equiv,$(ECO_LOGIC_NETLIST),$(ECO_SYNTH)/stages)

# The same check against release 1.0's RTL must refuse the ECO's netlist
eco-equiv-case: eco-netlist synth
	@if $(call equiv_check,$(ECO_BUILD)/equiv_case,$(ECO_LOGIC_NETLIST),$(SYNTH_DIR)/stages); then \
	  echo "ECO equivalence case: the ECO's netlist passed against release 1.0's RTL"; exit 1; \
	else \
	  echo "ECO equivalence case: refused against release 1.0's RTL, as it must be"; \
	fi

# Hand-off views of the ECO's layout, read back as release 1.0's are, and its LEF against release 1.0's
eco-views: eco-final
	@$(STAGE) $(ECO_STAMPS)/views.sha $(ECO_STAMPS)/final.sha flow/views.tcl scripts/views/manifest.tcl \
	  $(wildcard constraints/views*.sdc) constraints/bolide_vcu.sdc $(foreach mode,$(VIEW_MODES),constraints/$(mode).sdc) \
	  $(wildcard scripts/views/*.tcl) $(VIEW_SHIFT_TIMER) -- $(ECO_MAKE) do-views

# Release 1.1's sign-off and the project's own checks on the ECO's build
ECO_CONFIG := signoff/bolide_vcu_eco.toml
ECO_SIGNOFF := build/signoff/bolide_vcu-eco
eco-signoff: eco-views eco-equiv eco-equiv-case
	@failed=0; \
	for step in "signoff run $(ECO_CONFIG)" "$(MAKE) --no-print-directory eco-checks"; do \
	  echo "eco-signoff: $$step"; \
	  eval "$$step" || { failed=$$((failed + 1)); echo "eco-signoff: step failed: $$step"; }; \
	done; \
	test $$failed -eq 0

ECO_CHECK_STEPS = "$(ECO_MAKE) netlist-checks NETLIST_WORK=$(ECO_BUILD)/netlist_checks NETLIST_RTL='$(ECO_RTL_FILES)' \
     CHECK_SYNTH_NETLIST=$(ECO_NETLIST) CHECK_FINAL_DEF=$(ECO_BUILD)/6_final.def CHECK_FINAL_NETLIST=$(ECO_RESULTS)/6_final.v" \
  "$(ECO_MAKE) ir-map IR_SIGNOFF=$(ECO_SIGNOFF) SIGNOFF_CONFIG=$(ECO_CONFIG)" \
  "$(ECO_MAKE) unit-picture" \
  "$(ECO_MAKE) clock-report" \
  "$(ECO_MAKE) views-check-timing views-check-gds" \
  "$(ECO_MAKE) views-check-cases-run" \
  "$(MAKE) --no-print-directory views-lef-compare VIEW_DIR=$(ECO_BUILD)/views VIEW_LEF_REFERENCE=$(BUILD)/views/$(DESIGN_TOP).lef" \
  "$(MAKE) --no-print-directory eco-edit-case"
eco-checks:
	@failed=0; \
	for step in $(ECO_CHECK_STEPS); do \
	  echo "eco-checks: $$step"; \
	  eval "$$step" || { failed=$$((failed + 1)); echo "eco-checks: step failed: $$step"; }; \
	done; \
	echo "eco-checks: $$failed steps failed"; \
	test $$failed -eq 0

# The edit's check must refuse a list of changed registers that names one that the edit does not
# reach, and the comparison must refuse a netlist cut short
eco-edit-case: eco-start eco-registers
	cat $(ECO_CHANGED) tests/cases/eco/unreached_register.txt > $(ECO_BUILD)/case_changed.txt
	@if $(ECO_STEP) ECO_SCRIPT=eco/edit.tcl ECO_IN=eco_0_start ECO_OUT=case_edit \
	    ECO_CHANGED_LIST=$(ECO_BUILD)/case_changed.txt > /dev/null 2>&1; then \
	  echo "ECO edit case: passed a register that the edit does not reach"; exit 1; \
	elif grep -q "does not reach: 1 .*u_walk.sweep_done" $(ECO_BUILD)/case_edit.log; then \
	  echo "ECO edit case: refused the unreached register, as it must"; \
	else \
	  tail -5 $(ECO_BUILD)/case_edit.log; echo "ECO edit case: failed without the expected message"; exit 1; \
	fi
	head -n $$(( $$(wc -l < $(NETLIST)) / 2 )) $(NETLIST) > $(ECO_BUILD)/case_truncated.v
	@if $(call compare_registers,$(ECO_BUILD)/compare_case,$(ECO_NETLIST),$(ECO_BUILD)/case_truncated.v,$(ECO_COMPARE_LIBS),$(ECO_BUILD)/case_changed_registers.txt) \
	    > $(ECO_BUILD)/compare_case.log 2>&1; then \
	  echo "ECO comparison case: passed a netlist cut short"; exit 1; \
	elif grep -q "compare: FAIL" $(ECO_BUILD)/compare_case.log; then \
	  echo "ECO comparison case: $$(grep -m1 'compare: FAIL' $(ECO_BUILD)/compare_case.log)"; \
	else \
	  tail -5 $(ECO_BUILD)/compare_case.log; echo "ECO comparison case: failed without a verdict line"; exit 1; \
	fi
