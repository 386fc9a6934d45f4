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
ECO_BASE_FILES := design.json $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(wildcard tb/*/*.sv) \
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
	  VCU_ECO_OUT=$(ECO_OUT) VCU_ECO_CHANGED=$(abspath $(ECO_CHANGED)) \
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
	@$(STAGE) $(ECO_STAMPS)/final.sha $(ECO_STAMPS)/route.sha flow/layer_rc.tcl -- $(ECO_MAKE) do-eco-final

do-eco-final:
	$(ORFS) do-final do-gds
	$(MAKE) --no-print-directory stage-def STAGE_NAME=6_final STAGE_SDC=6_final.sdc
