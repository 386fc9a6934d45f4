# Release 2.2: first-error logging, as a metal-only ECO of the 1.2 GHz grade's routed database

GECO_BUILD := build/grade_eco
GECO_SRC := $(GECO_BUILD)/src
GECO_STAMPS := $(GECO_BUILD)/stamps
GECO_PATCHES := $(sort $(wildcard grade_eco/*.patch))
GECO_VARIANT := 1200mhz_eco
GECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(GECO_SRC)/design.json"))["files"]))' 2>/dev/null)

.PHONY: grade-eco-src

# The grade's sources (release 1.1's patched copy at the grade's period) with release 2.2's patches,
# which may also change the copied design file
grade-eco-src: grade-src
	@$(STAGE) $(GECO_STAMPS)/src.sha $(GRADE_STAMPS)/src.sha $(GECO_PATCHES) grade_eco/grade_eco.mk -- \
	  $(MAKE) --no-print-directory do-grade-eco-src

do-grade-eco-src:
	rm -rf $(GECO_SRC)
	mkdir -p $(GECO_SRC)
	cp -r $(GRADE_SRC)/rtl $(GRADE_SRC)/tb $(GRADE_SRC)/design.json $(GECO_SRC)/
	for patch in $(GECO_PATCHES); do \
	  echo "Applying $$patch"; patch -p1 -s -d $(GECO_SRC) < $$patch || exit 1; \
	done
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  fix = lambda p: p.replace(sys.argv[2] + "/", sys.argv[3] + "/"); \
	  d["files"] = [fix(p) for p in d["files"]]; d["bench"]["files"] = [fix(p) for p in d["bench"]["files"]]; \
	  json.dump(d, open(sys.argv[1], "w"), indent=2)' $(GECO_SRC)/design.json $(GRADE_SRC) $(GECO_SRC)

# Synthesis of the patched RTL in its own folder, with the grade's script and constraints
GECO_MAKE = $(MAKE) --no-print-directory BUILD=$(GECO_BUILD) FLOW_VARIANT=$(GECO_VARIANT) \
  FLOW_CONFIG=$(GRADE_FLOW_CONFIG) SDC_DIR=$(GRADE_SDC_DIR) SDC_PREAMBLE=$(GRADE_PERIOD_FILE) \
  RTL_FILES='$(GECO_RTL_FILES)' CHECK_LIMITS=$(GRADE_LIMITS) SIGNOFF_CONFIG=$(GECO_CONFIG)
GECO_NETLIST := $(GECO_BUILD)/synth/$(DESIGN_TOP).v
GECO_CONFIG := signoff/bolide_vcu_1200mhz_eco.toml

grade-eco-synth: grade-eco-src
	@$(GECO_MAKE) synth

# Registers whose next state the patch changes, from a comparison of the two releases' syntheses
GECO_CHANGED := $(GECO_BUILD)/changed_registers.txt
grade-eco-registers: grade-eco-synth grade-synth
	@$(STAGE) $(GECO_STAMPS)/registers.sha $(GECO_BUILD)/stamps/synth.sha $(GRADE_STAMPS)/synth.sha \
	  tools/compare_registers.sh tools/eco.mk -- \
	  $(call compare_registers,$(GECO_BUILD)/compare,$(GRADE_BUILD)/synth/$(DESIGN_TOP).v,$(GECO_NETLIST),$(ECO_COMPARE_LIBS),$(GECO_CHANGED))

# The ECO's steps run the grade's layout settings in their own flow variant and build folder
GECO_RESULTS := $(GECO_BUILD)/orfs/results/asap7/$(DESIGN_TOP)/$(GECO_VARIANT)
GECO_REPORTS := $(GECO_BUILD)/reports
GECO_STEP = $(GECO_MAKE) eco-step ECO_BUILD=$(GECO_BUILD) ECO_CHANGED=$(GECO_CHANGED)

# Start from a copy of release 2.0's routed database; its DEF is the frozen start
grade-eco-start: grade-final grade-eco-synth
	@$(STAGE) $(GECO_STAMPS)/start.sha $(GRADE_STAMPS)/final.sha $(GECO_STAMPS)/synth.sha -- \
	  $(MAKE) --no-print-directory do-grade-eco-start

do-grade-eco-start:
	mkdir -p $(GECO_RESULTS) $(GECO_REPORTS)
	cp $(GRADE_RESULTS)/6_final.odb $(GECO_RESULTS)/eco_0_start.odb
	cp $(GRADE_RESULTS)/6_final.sdc $(GECO_RESULTS)/eco_0_start.sdc
	cp $(GRADE_BUILD)/6_final.def $(GECO_BUILD)/start.def
	cp $(GRADE_RESULTS)/6_final.gds $(GECO_BUILD)/start.gds
	cp $(GECO_NETLIST) $(GECO_RESULTS)/1_2_yosys.v
	cp $(GRADE_RESULTS)/1_2_yosys.sdc $(GECO_RESULTS)/1_2_yosys.sdc

# Rewire the spare cells as the plan says, and write the patched database and DEF
grade-eco-edit: grade-eco-start grade-eco-registers
	@$(STAGE) $(GECO_STAMPS)/edit.sha $(GECO_STAMPS)/start.sha $(GECO_STAMPS)/registers.sha grade_eco/edit.tcl -- \
	  $(GECO_STEP) ECO_SCRIPT=grade_eco/edit.tcl ECO_IN=eco_0_start ECO_OUT=eco_1_edit

# Equivalence of a stage's netlist with release 2.2's RTL (the edit before routing, or the final
# layout), and the same check against release 2.0's RTL, which must refuse it
GECO_EQUIV_STAGE ?= 6_final
GECO_EQUIV_NETLIST = $(GECO_BUILD)/$(GECO_EQUIV_STAGE)_logic.v
# The spare flop that holds dir_uncorr_over takes the RTL register's name in this copy of the netlist
# only, so that the checker pairs the two by name; the database keeps the spare's name.
grade-eco-equiv-netlist:
	@$(GECO_MAKE) equiv-netlist-run EQUIV_STAGE=$(GECO_EQUIV_STAGE) EQUIV_NETLIST=$(abspath $(GECO_EQUIV_NETLIST))
	python3 grade_eco/rename_registers.py $(GECO_REPORTS)/eco22_registers.txt $(GECO_EQUIV_NETLIST)

grade-eco-edit-equiv: grade-eco-edit
	@$(MAKE) --no-print-directory grade-eco-equiv-netlist GECO_EQUIV_STAGE=eco_1_edit
	@$(MAKE) --no-print-directory grade-eco-equiv-run GECO_EQUIV_STAGE=eco_1_edit RTL_FILES="$(GECO_RTL_FILES)"

grade-eco-equiv-run:
	$(call equiv_check,$(GECO_BUILD)/equiv_$(GECO_EQUIV_STAGE),$(GECO_EQUIV_NETLIST),$(GECO_BUILD)/synth/stages)

# Timing through each rewired spare and the span of each touched net, on placement parasitics, for
# the edit plan
grade-eco-plan: grade-eco-edit
	@$(STAGE) $(GECO_STAMPS)/plan.sha $(GECO_STAMPS)/edit.sha grade_eco/plan_timing.tcl -- \
	  $(GECO_STEP) ECO_SCRIPT=grade_eco/plan_timing.tcl ECO_IN=eco_1_edit ECO_OUT=eco_plan

-include grade_eco/bench.mk
