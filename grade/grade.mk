# Release 2.0: the 1.2 GHz speed grade, a new layout of release 1.1's function
#
# Built from release 1.1's sources (the patched copy that eco-src writes) in its own build folder,
# flow variant, constraints and layout settings. The release 1.0 targets run there through a
# sub-make, with their settings pointed at the grade's.

GRADE_BUILD ?= build/grade
GRADE_SRC := $(GRADE_BUILD)/src
GRADE_STAMPS := $(GRADE_BUILD)/stamps
GRADE_VARIANT := 1200mhz
GRADE_SDC_DIR := constraints/1200mhz
GRADE_PERIOD_FILE := $(GRADE_SDC_DIR)/period.tcl
GRADE_FLOW_CONFIG ?= flow/1200mhz/config.mk
GRADE_CONFIG := signoff/bolide_vcu_1200mhz.toml
GRADE_LIMITS := signoff/bolide_vcu_1200mhz.limits.toml
GRADE_SIGNOFF := build/signoff/bolide_vcu_1200mhz
GRADE_PATCHES := $(sort $(wildcard grade/*.patch))
GRADE_RESULTS := $(GRADE_BUILD)/orfs/results/asap7/$(DESIGN_TOP)/$(GRADE_VARIANT)
GRADE_REPORTS := $(GRADE_BUILD)/reports
# The core period in ps, from the one file that sets it
GRADE_PERIOD_PS = $(shell sed -n 's/^set vcu_core_period \([0-9.]*\).*/\1/p' $(GRADE_PERIOD_FILE))

GRADE_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(GRADE_SRC)/design.json"))["files"]))' 2>/dev/null)

# The grade's pins are release 1.0's, read from the pin contract, which is an input of the grade's
# floorplan
GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) FLOW_VARIANT=$(GRADE_VARIANT) \
  FLOW_CONFIG=$(GRADE_FLOW_CONFIG) \
  FLOW_EXTRA_CONFIG='flow/config.mk $(wildcard flow/1200mhz/*.tcl) $(PIN_CONTRACT)' \
  SDC_DIR=$(GRADE_SDC_DIR) SDC_PREAMBLE=$(GRADE_PERIOD_FILE) RTL_FILES='$(GRADE_RTL_FILES)' \
  CHECK_LIMITS=$(GRADE_LIMITS) SIGNOFF_CONFIG=$(GRADE_CONFIG)

.PHONY: grade-src grade-synth grade-floorplan grade-place-global grade-place grade-cts grade-grt grade-route \
        grade-final grade-trial

# Release 1.1's patched sources, any patch of the grade's own, and a design file whose core clock
# takes the grade's period, so that sign-off runs the testbench at it
grade-src: eco-src
	@$(STAGE) $(GRADE_STAMPS)/src.sha $(ECO_STAMPS)/src.sha $(GRADE_PATCHES) $(GRADE_PERIOD_FILE) grade/grade.mk -- \
	  $(MAKE) --no-print-directory do-grade-src

do-grade-src:
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(GRADE_SRC)/
	for patch in $(GRADE_PATCHES); do \
	  echo "Applying $$patch"; patch -p1 -s -d $(GRADE_SRC) < $$patch || exit 1; \
	done
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  fix = lambda p: p.replace(sys.argv[2] + "/", sys.argv[3] + "/"); \
	  d["files"] = [fix(p) for p in d["files"]]; d["bench"]["files"] = [fix(p) for p in d["bench"]["files"]]; \
	  period = float(sys.argv[4]) / 1000; core = [c for c in d["clocks"] if c["port"] == "clk_core"][0]; \
	  core["period_ns"] = period; core["target_ns"] = period; \
	  d["flow"] = {"config": sys.argv[5], "sdc": [sys.argv[6] + "/" + m + ".sdc" for m in ("func", "shift", "mbist")]}; \
	  json.dump(d, open(sys.argv[7], "w"), indent=2)' $(ECO_SRC)/design.json $(ECO_SRC) $(GRADE_SRC) \
	  $(GRADE_PERIOD_PS) $(GRADE_FLOW_CONFIG) $(GRADE_SDC_DIR) $(GRADE_SRC)/design.json
	@grep -q '"period_ns": 0.8' $(GRADE_SRC)/design.json || { echo "grade-src: no core period in the design file"; exit 1; }

# The flow's stages in the grade's folder
grade-synth: grade-src
	@$(GRADE_MAKE) synth
grade-floorplan grade-place-global grade-place grade-cts grade-grt grade-route grade-final: grade-src
	@$(GRADE_MAKE) $(patsubst grade-%,%,$@)

# Trial: release 1.1's netlist, as synthesized for 1.0 GHz, placed on release 1.0's floorplan with
# the grade's constraints, before any fix, through global routing
GRADE_TRIAL := build/grade_trial
grade-trial: eco-synth
	@$(MAKE) --no-print-directory BUILD=$(GRADE_TRIAL) FLOW_VARIANT=trial SDC_DIR=$(GRADE_SDC_DIR) \
	  SDC_PREAMBLE=$(GRADE_PERIOD_FILE) SYNTH_FROM=$(ECO_NETLIST) RTL_FILES="$(ECO_RTL_FILES)" grt

# Floorplan IR drop with the currents at 1.2 GHz, on the first global placement. Release 1.1's peak
# window (run release_1_1) drew 72.2 mW: 47.3 mW in the ten macros (4.83 mW for each 256x64 and
# 4.34 mW for each 128x64, Liberty power plus 2.0 or 1.5 mW) and 24.9 mW in the cells, 1.4 mW of it
# leakage. At 1.2 GHz each macro's Liberty power scales by 1.2 and the specification's figure becomes
# 2.4 or 1.8 mW (5.80 and 5.21 mW). The cells' dynamic power scales by 1.2 (28.2 mW), and leakage is
# taken with 32% of instances in SLVT, which leaks ten times LVT in the kit's typical Liberty
# (1.4 x (0.68 + 0.32 x 10) = 5.4 mW). The sum is 90.4 mW.
GRADE_PEAK_MW := 90.4
GRADE_MACRO_MW := fakeram_256x64 5.80 fakeram7_128x64 5.21
grade-ir-floorplan: grade-src
	@$(GRADE_MAKE) ir-floorplan PEAK_MW=$(GRADE_PEAK_MW) IR_MACRO_MW="$(GRADE_MACRO_MW)"

# Path classes of the trial, at placement and after global routing, for its run record
GRADE_TRIAL_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE_TRIAL) FLOW_VARIANT=trial SDC_DIR=$(GRADE_SDC_DIR) \
  SDC_PREAMBLE=$(GRADE_PERIOD_FILE) CLASS_PATHS=5000
grade-trial-classes: grade-trial
	@$(GRADE_TRIAL_MAKE) stage-timing STAGE_NAME=3_place > $(GRADE_TRIAL)/classes_place.log 2>&1
	@$(GRADE_TRIAL_MAKE) stage-timing STAGE_NAME=5_1_grt VCU_PARASITICS=global_routing > $(GRADE_TRIAL)/classes_grt.log 2>&1
	@for stage in 3_place 5_1_grt; do \
	  echo "$$stage:"; python3 scripts/grade/path_classes.py $(GRADE_TRIAL)/reports/$$stage.class_paths 100 || exit 1; \
	done

# Hand-off views of the grade, read back as release 1.0's are
grade-views: grade-src
	@$(GRADE_MAKE) views

# Equivalence of the placed netlist with the grade's RTL, and the case it must refuse
grade-equiv grade-equiv-case: grade-src
	@$(GRADE_MAKE) $(patsubst grade-%,%,$@)

# Sign-off's early checks, the flow checks and the floorplan check on the first global placement
grade-early: grade-src
	@$(GRADE_MAKE) early
grade-ci-flow: grade-src
	@$(GRADE_MAKE) ci-flow

# SLVT count after each repair step of the grade's build. The swap pass after the clock tree and
# the power recovery before global routing run inside the sessions that save 4_cts and 5_1_grt, and
# their hooks write a DEF of each into the flow's results.
GRADE_STEP_DEFS = $(patsubst $(GRADE_BUILD)/%,%,$(GRADE_RESULTS))
GRADE_SLVT_STEPS = synthesis=synth/$(DESIGN_TOP).v floorplan=2_floorplan.def global_placement=3_3_place_gp.def \
  placement_repair=3_place.def vt_swap_pass=$(GRADE_STEP_DEFS)/4_1_vt_swap_pass.def clock_tree_repair=4_cts.def \
  power_recovery=$(GRADE_STEP_DEFS)/5_1_power_recovery.def global_route_repair=5_1_grt.def \
  detailed_route=5_route.def final=6_final.def
grade-slvt-trace grade-slvt-trace-case:
	@$(GRADE_MAKE) $(patsubst grade-%,%,$@) SLVT_TRACE_STEPS='$(GRADE_SLVT_STEPS)'

# The grade's sign-off and the project's own checks on its build
grade-signoff: grade-views grade-equiv grade-equiv-case
	@failed=0; \
	for step in "signoff run $(GRADE_CONFIG)" "$(MAKE) --no-print-directory grade-checks"; do \
	  echo "grade-signoff: $$step"; \
	  eval "$$step" || { failed=$$((failed + 1)); echo "grade-signoff: step failed: $$step"; }; \
	done; \
	test $$failed -eq 0

GRADE_CHECK_STEPS = "$(GRADE_MAKE) netlist-checks NETLIST_WORK=$(GRADE_BUILD)/netlist_checks NETLIST_RTL='$(GRADE_RTL_FILES)' \
     CHECK_SYNTH_NETLIST=$(GRADE_BUILD)/synth/$(DESIGN_TOP).v CHECK_FINAL_DEF=$(GRADE_BUILD)/6_final.def \
     CHECK_FINAL_NETLIST=$(GRADE_RESULTS)/6_final.v" \
  "$(MAKE) --no-print-directory grade-slvt-trace" \
  "$(MAKE) --no-print-directory grade-slvt-trace-case" \
  "$(GRADE_MAKE) utilization UTIL_MAX=56.5" \
  "$(GRADE_MAKE) utilization-case" \
  "$(GRADE_MAKE) spares-list" \
  "$(GRADE_MAKE) spares-list-case" \
  "$(GRADE_MAKE) clock-report" \
  "$(GRADE_MAKE) corner-power" \
  "$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) FLOW_VARIANT=$(ECO_VARIANT) corner-power" \
  "$(GRADE_MAKE) corner-power-case" \
  "$(GRADE_MAKE) ir-map IR_SIGNOFF=$(GRADE_SIGNOFF)" \
  "$(GRADE_MAKE) unit-picture" \
  "$(MAKE) --no-print-directory grade-ir-floorplan" \
  "$(GRADE_MAKE) views-check-timing views-check-gds" \
  "$(GRADE_MAKE) views-check-cases-run" \
  "$(MAKE) --no-print-directory pin-contract-check" \
  "$(MAKE) --no-print-directory pin-contract-check-case" \
  "$(GRADE_MAKE) views-dropin DROPIN_REFERENCE=$(BUILD)/views/$(DESIGN_TOP).lef" \
  "$(GRADE_MAKE) views-dropin-case DROPIN_REFERENCE=$(BUILD)/views/$(DESIGN_TOP).lef"
grade-checks:
	@failed=0; \
	for step in $(GRADE_CHECK_STEPS); do \
	  echo "grade-checks: $$step"; \
	  eval "$$step" || { failed=$$((failed + 1)); echo "grade-checks: step failed: $$step"; }; \
	done; \
	echo "grade-checks: $$failed steps failed"; \
	test $$failed -eq 0
