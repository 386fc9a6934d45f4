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

# Route the touched nets alone, in scratch sessions from the patched DEF in which every other net is
# held as special wiring, and splice their wiring into the patched DEF. The first pass routes new nets
# and nets that lost a pin on the layers that the plan chose, and gives a branch to each net that only
# gained a pin and keeps its wires there. A net that only gained a pin and has a wire above those
# layers takes its branch in a second pass, whose top layer lets the router keep that wire. Then no
# other net's wiring may differ from the start.
GECO_ROUTE_BOTTOM := M2
GECO_ROUTE_TOP := M4
GECO_BRANCH_TOP := M5
GECO_TOUCHED := $(GECO_REPORTS)/eco22_touched.txt
grade-eco-route: grade-eco-edit
	@$(STAGE) $(GECO_STAMPS)/route.sha $(GECO_STAMPS)/edit.sha grade_eco/route_held.tcl grade_eco/splice.py \
	  grade_eco/split_branched.py scripts/eco/wiring_diff.py grade_eco/load_def.tcl -- $(GECO_MAKE) do-grade-eco-route

# $(1): pass, $(2): patched DEF, $(3): list of nets, $(4): top layer, $(5): spliced DEF
define geco_route_pass
{ VCU_ECO_DEF=$(abspath $(2)) VCU_ECO_TOUCHED=$(abspath $(3)) VCU_ECO_BOTTOM_LAYER=$(GECO_ROUTE_BOTTOM) \
  VCU_ECO_TOP_LAYER=$(4) VCU_ECO_SCRATCH_DEF=$(abspath $(GECO_BUILD))/eco_2$(1)_scratch.def \
  $(ORFS) run RUN_SCRIPT=$(abspath grade_eco/route_held.tcl) RUN_LOG_NAME_STEM=eco_2$(1)_route \
  > $(GECO_BUILD)/eco_2$(1)_route.log 2>&1 || { tail -30 $(GECO_BUILD)/eco_2$(1)_route.log; exit 1; }; } && \
grep "^route_held:" $(GECO_BUILD)/eco_2$(1)_route.log && \
python3 grade_eco/splice.py $(2) $(GECO_BUILD)/eco_2$(1)_scratch.def $(3) $(5)
endef

do-grade-eco-route:
	python3 grade_eco/split_branched.py $(GECO_RESULTS)/eco_1_edit.def $(GECO_REPORTS)/eco22_branched.txt \
	  $(GECO_ROUTE_TOP) $(GECO_BUILD)/branched_low.txt $(GECO_BUILD)/branched_high.txt
	cat $(GECO_REPORTS)/eco22_rewired.txt $(GECO_BUILD)/branched_low.txt > $(GECO_BUILD)/pass_a.txt
	@$(call geco_route_pass,a,$(GECO_RESULTS)/eco_1_edit.def,$(GECO_BUILD)/pass_a.txt,$(GECO_ROUTE_TOP),$(GECO_BUILD)/eco_2a_route.def)
	@if [ -s $(GECO_BUILD)/branched_high.txt ]; then \
	  $(call geco_route_pass,b,$(GECO_BUILD)/eco_2a_route.def,$(GECO_BUILD)/branched_high.txt,$(GECO_BRANCH_TOP),$(GECO_BUILD)/eco_2_route.def); \
	else \
	  cp $(GECO_BUILD)/eco_2a_route.def $(GECO_BUILD)/eco_2_route.def; \
	fi
	python3 scripts/eco/wiring_diff.py $(GECO_BUILD)/start.def $(GECO_BUILD)/eco_2_route.def --allowed $(GECO_TOUCHED) \
	  | tail -3; test $${PIPESTATUS[0]} -eq 0
	VCU_ECO_DEF=$(abspath $(GECO_BUILD))/eco_2_route.def VCU_ECO_ODB=$(abspath $(GECO_RESULTS))/6_1_fill.odb \
	  $(ORFS) run RUN_SCRIPT=$(abspath grade_eco/load_def.tcl) RUN_LOG_NAME_STEM=eco_3_load \
	  > $(GECO_BUILD)/eco_3_load.log 2>&1 || { tail -30 $(GECO_BUILD)/eco_3_load.log; exit 1; }
	cp $(GECO_RESULTS)/eco_0_start.sdc $(GECO_RESULTS)/6_1_fill.sdc

# The flow's final report, parasitics and GDS of the routed ECO, and its DEF for sign-off
grade-eco-final: grade-eco-route
	@scripts=$$(python3 flow/stage_scripts.py $(GRADE_FLOW_CONFIG) final) && \
	$(STAGE) $(GECO_STAMPS)/final.sha $(GECO_STAMPS)/route.sha $$scripts -- $(GECO_MAKE) do-grade-eco-final

do-grade-eco-final:
	cp $(GECO_RESULTS)/6_1_fill.sdc $(GECO_RESULTS)/6_final.sdc
	$(ORFS) do-6_report do-gds
	$(MAKE) --no-print-directory stage-def STAGE_NAME=6_final STAGE_SDC=6_final.sdc
	python3 scripts/eco/wiring_diff.py $(GECO_BUILD)/start.def $(GECO_BUILD)/6_final.def --allowed $(GECO_TOUCHED)

# Equivalence of the routed ECO's netlist with release 2.2's RTL, and with release 2.0's, which must
# refuse it
grade-eco-equiv: grade-eco-final
	@$(MAKE) --no-print-directory grade-eco-equiv-netlist GECO_EQUIV_STAGE=6_final
	@$(MAKE) --no-print-directory grade-eco-equiv-run GECO_EQUIV_STAGE=6_final RTL_FILES="$(GECO_RTL_FILES)"

grade-eco-equiv-case: grade-eco-equiv
	@if $(MAKE) --no-print-directory grade-eco-equiv-case-run RTL_FILES="$(GRADE_RTL_FILES)" \
	    > $(GECO_BUILD)/equiv_case.log 2>&1; then \
	  echo "ECO equivalence case: the ECO's netlist passed against release 2.0's RTL"; exit 1; \
	elif grep -q "equiv: FAIL" $(GECO_BUILD)/equiv_case.log; then \
	  echo "ECO equivalence case: refused against release 2.0's RTL, as it must be ($$(grep -m1 Verdict $(GECO_BUILD)/equiv_case.log | sed 's/.*Verdict: //' | cut -c1-80))"; \
	else \
	  tail -5 $(GECO_BUILD)/equiv_case.log; echo "ECO equivalence case: the check did not run"; exit 1; \
	fi

grade-eco-equiv-case-run:
	$(call equiv_check,$(GECO_BUILD)/equiv_case,$(GECO_BUILD)/6_final_logic.v,$(GRADE_BUILD)/synth/stages)

# Hand-off views of the ECO's layout, read back as the grade's are
grade-eco-views: grade-eco-final
	@$(STAGE) $(GECO_STAMPS)/views.sha $(GECO_STAMPS)/final.sha flow/views.tcl scripts/views/shift_model.tcl \
	  $(VIEW_SHIFT_TIMER) scripts/views/manifest.tcl $(GRADE_SDC_DIR)/views.sdc $(GRADE_SDC_DIR)/views_shift.sdc \
	  $(GRADE_SDC_DIR)/bolide_vcu.sdc $(foreach mode,$(VIEW_MODES),$(GRADE_SDC_DIR)/$(mode).sdc) $(GRADE_PERIOD_FILE) -- \
	  $(GECO_MAKE) do-views

# The edit's check must refuse a list of changed registers that names one that the edit does not reach
grade-eco-edit-case: grade-eco-start grade-eco-registers
	cat $(GECO_CHANGED) tests/cases/eco/unreached_register.txt > $(GECO_BUILD)/case_changed.txt
	@if $(GECO_STEP) ECO_SCRIPT=grade_eco/edit.tcl ECO_IN=eco_0_start ECO_OUT=case_edit \
	    ECO_CHANGED_LIST=$(GECO_BUILD)/case_changed.txt ECO_REPORTS=$(GECO_BUILD)/case_reports > /dev/null 2>&1; then \
	  echo "ECO edit case: passed a register that the edit does not reach"; exit 1; \
	elif grep -q "does not reach: 1 .*u_walk.sweep_done" $(GECO_BUILD)/case_edit.log; then \
	  echo "ECO edit case: refused the unreached register, as it must"; \
	else \
	  tail -5 $(GECO_BUILD)/case_edit.log; echo "ECO edit case: failed without the expected message"; exit 1; \
	fi

# Every layer of the ECO's GDS against release 2.0's: only the planned metal and via layers may differ
GECO_MASK_LAYERS := V1 M2 V2 M3 V3 M4 V4 M5
GECO_GDS := $(GECO_RESULTS)/6_final.gds
grade-eco-masks:
	$(PYTHON_EXE) scripts/eco/mask_diff.py $(GECO_BUILD)/start.gds $(GECO_GDS) --allowed $(GECO_MASK_LAYERS) \
	  --threads $(THREADS) | tee $(GECO_BUILD)/mask_diff.log | grep -v "0.0000 um2 in 0 polygons"; \
	  test $${PIPESTATUS[0]} -eq 0

# A copy of release 2.0's GDS with one cell moved, which the comparison must refuse
grade-eco-masks-case:
	$(PYTHON_EXE) tests/cases/eco/move_cell_gds.py $(GECO_BUILD)/start.gds $(GECO_BUILD)/case_moved_cell.gds
	@if $(PYTHON_EXE) scripts/eco/mask_diff.py $(GECO_BUILD)/start.gds $(GECO_BUILD)/case_moved_cell.gds \
	    --allowed $(GECO_MASK_LAYERS) --threads $(THREADS) > $(GECO_BUILD)/mask_case.log 2>&1; then \
	  echo "mask case: passed a moved cell"; exit 1; \
	elif grep -q "^mask_diff: FAIL" $(GECO_BUILD)/mask_case.log; then \
	  echo "mask case: caught ($$(grep -m1 '^mask_diff: FAIL' $(GECO_BUILD)/mask_case.log))"; \
	else \
	  tail -5 $(GECO_BUILD)/mask_case.log; echo "mask case: failed without a verdict"; exit 1; \
	fi

# Every net's wiring against release 2.0's DEF: only the touched nets may differ, clock nets included
grade-eco-wiring:
	python3 scripts/eco/wiring_diff.py $(GECO_BUILD)/start.def $(GECO_BUILD)/6_final.def --allowed $(GECO_TOUCHED) \
	  | tail -3; test $${PIPESTATUS[0]} -eq 0

# A copy of the final DEF with one held net's wire moved, which the comparison must refuse
grade-eco-wiring-case:
	python3 tests/cases/eco/move_wire.py $(GECO_BUILD)/6_final.def $(GECO_BUILD)/case_moved_wire.def
	@if python3 scripts/eco/wiring_diff.py $(GECO_BUILD)/start.def $(GECO_BUILD)/case_moved_wire.def \
	    --allowed $(GECO_TOUCHED) > $(GECO_BUILD)/wiring_case.log 2>&1; then \
	  echo "wiring case: passed a moved wire"; exit 1; \
	elif grep -q "^wiring_diff: FAIL" $(GECO_BUILD)/wiring_case.log; then \
	  echo "wiring case: caught ($$(grep -m1 '^wiring_diff: FAIL' $(GECO_BUILD)/wiring_case.log))"; \
	else \
	  tail -5 $(GECO_BUILD)/wiring_case.log; echo "wiring case: failed without a verdict"; exit 1; \
	fi

# Release 2.2's sign-off and the project's own checks on its build
GECO_SIGNOFF := build/signoff/bolide_vcu_1200mhz-eco
grade-eco-signoff: grade-eco-views grade-eco-equiv-case
	@failed=0; \
	for step in "signoff run $(GECO_CONFIG)" "$(MAKE) --no-print-directory grade-eco-checks"; do \
	  echo "grade-eco-signoff: $$step"; \
	  eval "$$step" || { failed=$$((failed + 1)); echo "grade-eco-signoff: step failed: $$step"; }; \
	done; \
	test $$failed -eq 0

GECO_CHECK_STEPS = "$(GECO_MAKE) netlist-checks NETLIST_WORK=$(GECO_BUILD)/netlist_checks NETLIST_RTL='$(GECO_RTL_FILES)' \
     CHECK_SYNTH_NETLIST=$(GECO_NETLIST) CHECK_FINAL_DEF=$(GECO_BUILD)/6_final.def \
     CHECK_FINAL_NETLIST=$(GECO_RESULTS)/6_final.v" \
  "$(MAKE) --no-print-directory grade-eco-edit-case" \
  "$(MAKE) --no-print-directory grade-eco-wiring" \
  "$(MAKE) --no-print-directory grade-eco-wiring-case" \
  "$(MAKE) --no-print-directory grade-eco-masks" \
  "$(MAKE) --no-print-directory grade-eco-masks-case" \
  "$(GECO_MAKE) utilization UTIL_MAX=56.5" \
  "$(GECO_MAKE) clock-report" \
  "$(GECO_MAKE) corner-power" \
  "$(GECO_MAKE) ir-map IR_SIGNOFF=$(GECO_SIGNOFF)" \
  "$(GECO_MAKE) unit-picture" \
  "$(MAKE) --no-print-directory grade-eco-picture" \
  "$(GECO_MAKE) views-check-timing views-check-gds" \
  "$(GECO_MAKE) views-check-cases-run" \
  "$(GECO_MAKE) views-dropin DROPIN_REFERENCE=$(BUILD)/views/$(DESIGN_TOP).lef"
grade-eco-checks:
	@failed=0; \
	for step in $(GECO_CHECK_STEPS); do \
	  echo "grade-eco-checks: $$step"; \
	  eval "$$step" || { failed=$$((failed + 1)); echo "grade-eco-checks: step failed: $$step"; }; \
	done; \
	echo "grade-eco-checks: $$failed steps failed"; \
	test $$failed -eq 0

# Picture of the spare cells used and the wiring that the ECO added, for runs/ and the README
grade-eco-picture:
	$(PICTURE_RUN) -rd lefs="$(PICTURE_LEFS)" -rd layout_def=$(GECO_BUILD)/6_final.def \
	  -rd start_def=$(GECO_BUILD)/start.def -rd record=$(GECO_REPORTS)/eco_1_edit.txt -rd run_name="$(RUN_NAME)" \
	  -rd small=$(abspath $(GECO_BUILD))/eco_picture_small.png -rd full=$(abspath $(GECO_BUILD))/eco_picture_full.png \
	  -r scripts/eco_picture.py

-include grade_eco/bench.mk
