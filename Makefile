# BOLIDE-VCU build

SHELL := /bin/bash
DESIGN_TOP := bolide_vcu
THREADS ?= 8
BUILD := build/flow
STAMPS := $(BUILD)/stamps
REPORTS := $(BUILD)/reports
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

.DEFAULT_GOAL := all

include tools/tools.mk
include tools/views.mk
-include model/model.mk
-include tb/tb.mk
-include scripts/netlist/netlist.mk
-include scripts/pictures.mk
-include scripts/pads.mk
-include eco/eco.mk
-include grade/grade.mk
-include grade_eco/grade_eco.mk
-include compact/compact.mk
-include scripts/views/dropin.mk
-include scripts/utilization.mk
-include scripts/spares/spares.mk
-include scripts/power/power.mk

export TMPDIR := /tmp

# Sources, as design.json lists them
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

# Synthesis at the slow corner, LVT, with the macros' views last
SYNTH_LIBS := $(foreach group,AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz \
                OA_LVT_SS_nldm_211120.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib, \
                $(LIB_DIR)/asap7sc7p5t_$(group)) \
              $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_128x64.lib
SYNTH_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
              $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASR* DHL* DLL*
SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v

# Layout flow
# Release 1.0 builds the flow's base variant; the ECO of release 1.1 runs its own variant
FLOW_VARIANT ?= base
# The layout settings, the constraints' folder and a file read ahead of its main SDC; the speed grade
# sets its own, and the defaults are release 1.0's
FLOW_CONFIG ?= flow/config.mk
SDC_DIR ?= constraints
SDC_PREAMBLE ?=
# A netlist to take in place of synthesis, for a trial of another grade's constraints on it
SYNTH_FROM ?=
ORFS_WORK := $(abspath $(BUILD)/orfs)
RESULTS := $(ORFS_WORK)/results/asap7/$(DESIGN_TOP)/$(FLOW_VARIANT)
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
        WORK_HOME=$(ORFS_WORK) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(THREADS) $(ORFS_TOOL_VARS) \
        VCU_FLOW_SDC=$(RESULTS)/1_2_yosys.sdc
STAGE := flow/stage.sh
# Each stage's stamp holds the settings and every script that its steps run, as the layout settings
# name them (flow/stage_scripts.py), with any extra files that a variant names
STAGE_SCRIPTS = python3 flow/stage_scripts.py $(FLOW_CONFIG)
SIGNOFF_CONFIG := signoff/bolide_vcu.toml

.PHONY: all ci stamp-check shift-check shift-check-case synth floorplan place place-global cts grt route eco final views ci-flow early equiv \
        floorplan-check ir-floorplan signoff clean-flow

all: final

synth:
	@$(STAGE) $(STAMPS)/synth.sha $(RTL_FILES) tools/synth.tcl tools/tools.mk $(SDC_DIR)/bolide_vcu.sdc \
	  $(SDC_DIR)/flow.sdc $(SDC_PREAMBLE) $(SYNTH_FROM) -- $(MAKE) --no-print-directory do-synth

do-synth:
	mkdir -p $(SYNTH_DIR) $(RESULTS)
	$(if $(SYNTH_FROM),cp $(SYNTH_FROM) $(NETLIST),$(call synth_netlist,$(abspath $(NETLIST)),$(abspath $(SYNTH_DIR)/stages),$(SDC_DIR)/flow.sdc))
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	(echo "set vcu_mode flow"; cat $(SDC_PREAMBLE) $(SDC_DIR)/bolide_vcu.sdc) > $(RESULTS)/1_2_yosys.sdc

floorplan: synth
	@scripts=$$($(STAGE_SCRIPTS) floorplan) && \
	$(STAGE) $(STAMPS)/floorplan.sha $(STAMPS)/synth.sha $$scripts $(FLOW_EXTRA_CONFIG) -- \
	  sh -c '$(ORFS) do-1_synth do-floorplan && $(MAKE) --no-print-directory stage-def STAGE_NAME=2_floorplan'

# Global placement and scan stitching, the end of the CI flow
place-global: floorplan
	@scripts=$$($(STAGE_SCRIPTS) place_global) && \
	$(STAGE) $(STAMPS)/place_global.sha $(STAMPS)/floorplan.sha $$scripts -- \
	  sh -c '$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp && \
	         $(MAKE) --no-print-directory stage-def STAGE_NAME=3_3_place_gp STAGE_SDC=2_floorplan.sdc && \
	         $(MAKE) --no-print-directory stage-timing STAGE_NAME=3_3_place_gp STAGE_SDC=2_floorplan.sdc'

place: place-global
	@scripts=$$($(STAGE_SCRIPTS) place) && \
	$(STAGE) $(STAMPS)/place.sha $(STAMPS)/place_global.sha $$scripts -- \
	  sh -c '$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc && \
	         $(MAKE) --no-print-directory stage-def STAGE_NAME=3_place && \
	         $(MAKE) --no-print-directory stage-timing STAGE_NAME=3_place'

cts: place
	@scripts=$$($(STAGE_SCRIPTS) cts) && \
	$(STAGE) $(STAMPS)/cts.sha $(STAMPS)/place.sha $$scripts -- \
	  sh -c '$(ORFS) do-cts && $(MAKE) --no-print-directory stage-timing STAGE_NAME=4_cts'

# Global route with repair at both corners, judged before detailed routing
grt: cts
	@scripts=$$($(STAGE_SCRIPTS) grt) && \
	$(STAGE) $(STAMPS)/grt.sha $(STAMPS)/cts.sha $$scripts -- \
	  sh -c '$(ORFS) do-5_1_grt && \
	         $(MAKE) --no-print-directory stage-timing STAGE_NAME=5_1_grt VCU_PARASITICS=global_routing'

route: grt
	@scripts=$$($(STAGE_SCRIPTS) route) && \
	$(STAGE) $(STAMPS)/route.sha $(STAMPS)/grt.sha $$scripts -- \
	  $(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

eco: route
	@$(STAGE) $(STAMPS)/eco.sha $(STAMPS)/route.sha flow/eco.tcl $(wildcard flow/eco/*.tcl) -- \
	  $(ORFS) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco

final: eco
	@scripts=$$($(STAGE_SCRIPTS) final) && \
	$(STAGE) $(STAMPS)/final.sha $(STAMPS)/eco.sha $$scripts -- \
	  sh -c '$(ORFS) do-final do-gds && $(MAKE) --no-print-directory stage-def STAGE_NAME=6_final STAGE_SDC=6_final.sdc'

# Hand-off views: GDS, LEF, Liberty of the func and shift modes at each corner, netlist, SPEF and
# the SDC of each mode
# The IR map's target writes $(VIEWS)/ir_map after this one, so a rebuild keeps that folder.
VIEWS := $(BUILD)/views
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift mbist
VIEW_LOGS := $(ORFS_WORK)/logs/asap7/$(DESIGN_TOP)/$(FLOW_VARIANT)
VIEW_RUN = $(ORFS) run RUN_SCRIPT=$(abspath flow/views.tcl) VCU_VIEWS=$(abspath $(VIEWS)) \
  TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)'
VIEW_SHIFT_RUN = $(ORFS) run RUN_SCRIPT=$(abspath scripts/views/shift_model.tcl) VCU_VIEWS=$(abspath $(VIEWS)) \
  TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' VCU_VIEWS_SDC=$(abspath $(SDC_DIR)/views_shift.sdc) \
  VCU_VIEW_TIMER=$(abspath $(VIEW_SHIFT_TIMER))
views: final
	@$(STAGE) $(STAMPS)/views.sha $(STAMPS)/final.sha flow/views.tcl scripts/views/shift_model.tcl $(VIEW_SHIFT_TIMER) \
	  scripts/views/manifest.tcl $(SDC_DIR)/views.sdc $(SDC_DIR)/views_shift.sdc $(SDC_DIR)/bolide_vcu.sdc \
	  $(foreach mode,$(VIEW_MODES),$(SDC_DIR)/$(mode).sdc) $(SDC_PREAMBLE) -- \
	  $(MAKE) --no-print-directory do-views

do-views:
	@mkdir -p $(VIEWS)
	@find $(VIEWS) -mindepth 1 -maxdepth 1 ! -name ir_map -exec rm -rf {} +
	@for corner in $(VIEW_CORNERS); do \
	  $(VIEW_RUN) RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner VCU_VIEW_CORNER=$$corner \
	    VCU_VIEWS_SDC=$(abspath $(SDC_DIR)/views.sdc) > /dev/null 2>&1 || { tail -20 $(VIEW_LOGS)/views_$$corner.log; exit 1; }; \
	  grep "^Views:" $(VIEW_LOGS)/views_$$corner.log; \
	done
	@for corner in $(VIEW_CORNERS); do \
	  $(VIEW_SHIFT_RUN) RUN_LOG_NAME_STEM=views_shift_$$corner CORNERS=$$corner VCU_VIEW_CORNER=$$corner \
	    > /dev/null 2>&1 || { tail -20 $(VIEW_LOGS)/views_shift_$$corner.log; exit 1; }; \
	  grep "^Views:" $(VIEW_LOGS)/views_shift_$$corner.log; \
	done
	@for mode in $(VIEW_MODES); do \
	  $(VIEW_RUN) RUN_LOG_NAME_STEM=views_$$mode CORNERS="$(VIEW_CORNERS)" VCU_VIEW_MODE=$$mode \
	    VCU_VIEWS_SDC=$(abspath $(SDC_DIR)/$$mode.sdc) > /dev/null 2>&1 || { tail -20 $(VIEW_LOGS)/views_$$mode.log; exit 1; }; \
	  grep "^Views:" $(VIEW_LOGS)/views_$$mode.log; \
	done
	@tclsh scripts/views/manifest.tcl $(VIEWS) $(RESULTS) $(VIEW_LOGS) "$(VIEW_CORNERS)" "$(VIEW_MODES)"

# Read-back of the views, after RESULTS, which its rules name
include scripts/views/views.mk

# DEF and timing of a saved stage
STAGE_SDC ?= $(STAGE_NAME).sdc
stage-def:
	$(ORFS) run RUN_SCRIPT=$(abspath flow/write_def.tcl) RUN_LOG_NAME_STEM=$(STAGE_NAME)_def \
	  VCU_STAGE_ODB=$(STAGE_NAME).odb VCU_STAGE_SDC=$(STAGE_SDC) VCU_DEF=$(abspath $(BUILD))/$(STAGE_NAME).def

VCU_PARASITICS ?= placement
stage-timing:
	mkdir -p $(REPORTS)
	$(ORFS) run RUN_SCRIPT=$(abspath flow/report_timing.tcl) RUN_LOG_NAME_STEM=$(STAGE_NAME)_timing \
	  VCU_STAGE_ODB=$(STAGE_NAME).odb VCU_STAGE_SDC=$(STAGE_SDC) VCU_REPORT=$(abspath $(REPORTS))/$(STAGE_NAME) \
	  VCU_PARASITICS=$(VCU_PARASITICS) $(if $(CLASS_PATHS),VCU_CLASS_PATHS=$(CLASS_PATHS))

# SLVT count after each repair step of a build. Stages that the flow saves only as a database get
# their DEF written first, next to the flow's own.
SLVT_TRACE_STEPS ?= synthesis=synth/$(DESIGN_TOP).v floorplan=2_floorplan.def global_placement=3_3_place_gp.def \
  placement_repair=3_place.def clock_tree_repair=4_cts.def global_route_repair=5_1_grt.def \
  detailed_route=5_route.def final=6_final.def
SLVT_TRACE_DEFS := 4_cts 5_1_grt 5_route
slvt-trace:
	@for stage in $(SLVT_TRACE_DEFS); do \
	  test $(BUILD)/$$stage.def -nt $(RESULTS)/$$stage.odb && continue; \
	  echo "slvt-trace: writing $(BUILD)/$$stage.def"; \
	  $(MAKE) --no-print-directory stage-def STAGE_NAME=$$stage > $(BUILD)/slvt_trace_$$stage.log 2>&1 || \
	    { tail -5 $(BUILD)/slvt_trace_$$stage.log; echo "slvt-trace: FAIL, no DEF of $$stage"; exit 1; }; \
	done
	python3 scripts/netlist/slvt_trace.py --build $(BUILD) $(SLVT_TRACE_STEPS)

# The trace on a DEF cut off inside its components, which it must refuse
slvt-trace-case:
	@mkdir -p $(BUILD)
	@if python3 scripts/netlist/slvt_trace.py --build tests/cases/netlist placement_repair=slvt_trace_cut.def \
	    > $(BUILD)/slvt_trace_case.log 2>&1; then \
	  echo "slvt-trace case: passed a cut-off DEF"; exit 1; \
	elif grep -q "slvt-trace: FAIL, .*slvt_trace_cut.def does not end with END DESIGN" $(BUILD)/slvt_trace_case.log; then \
	  echo "slvt-trace case: caught ($$(grep -m1 FAIL $(BUILD)/slvt_trace_case.log))"; \
	else \
	  cat $(BUILD)/slvt_trace_case.log; echo "slvt-trace case: failed without the expected message"; exit 1; \
	fi

clean-flow:
	rm -rf $(BUILD)

# Shift-mode endpoints: with the shift-mode constraints every register input of the netlist must
# be timed, the ones behind clock gates included, and the case that holds test_se at 1 must fail
SHIFT_NETLIST ?= $(NETLIST)
SHIFT_CHECK = VCU_PLATFORM=$(PLATFORM_DIR) VCU_NETLIST=$(SHIFT_NETLIST) sta -no_init -exit scripts/timing/shift_endpoints.tcl
shift-check:
	@mkdir -p $(REPORTS)
	@VCU_SDC=$(SDC_DIR)/shift.sdc $(SHIFT_CHECK) > $(REPORTS)/shift_check.log 2>&1; \
	if ! grep -q "^shift check: done" $(REPORTS)/shift_check.log || grep -q "^Error" $(REPORTS)/shift_check.log; then \
	  grep -v "^Warning 1212" $(REPORTS)/shift_check.log | tail -5; echo "shift check: FAIL, the timer did not finish"; exit 1; \
	elif grep -q "unconstrained endpoints" $(REPORTS)/shift_check.log; then \
	  echo "shift check: FAIL, $$(grep -m1 'unconstrained endpoints' $(REPORTS)/shift_check.log | sed 's/Warning: //')"; exit 1; \
	else \
	  echo "shift check: pass, every endpoint of $(SHIFT_NETLIST) is timed in shift mode"; \
	fi

shift-check-case:
	@mkdir -p $(REPORTS)
	@VCU_SDC=tests/cases/shift_se_held.sdc VCU_SHIFT_SDC=$(abspath $(SDC_DIR)/shift.sdc) $(SHIFT_CHECK) \
	  > $(REPORTS)/shift_check_case.log 2>&1; \
	if grep -q "^shift check: done" $(REPORTS)/shift_check_case.log && grep -q "unconstrained endpoints" $(REPORTS)/shift_check_case.log; then \
	  echo "shift check case: caught ($$(grep -m1 'unconstrained endpoints' $(REPORTS)/shift_check_case.log | sed 's/Warning: //'))"; \
	else \
	  grep -v "^Warning 1212" $(REPORTS)/shift_check_case.log | tail -5; echo "shift check case: FAIL, test_se held at 1 was not caught"; exit 1; \
	fi

# Stamp check: each release's stages hash every hook script that the layout flow runs in them, and
# the stage list refuses settings with a hook that no stage is known to read
STAMP_CHECKS := final:flow/config.mk:base grade-final:flow/1200mhz/config.mk:1200mhz \
  compact-final:flow/compact/config.mk:compact
stamp-check:
	@mkdir -p $(BUILD)
	@for entry in $(STAMP_CHECKS); do \
	  python3 scripts/stages/check_hooks.py $$(echo $$entry | tr ':' ' ') || exit 1; \
	done
	@if python3 flow/stage_scripts.py tests/cases/stage_hook_unknown.mk cts > /dev/null 2> $(BUILD)/stamp_case.log; then \
	  echo "stamp check case: settings with an unknown hook passed"; exit 1; \
	elif grep -q "POST_UNKNOWN_STEP_TCL" $(BUILD)/stamp_case.log; then \
	  echo "stamp check case: caught ($$(cat $(BUILD)/stamp_case.log))"; \
	else \
	  cat $(BUILD)/stamp_case.log; echo "stamp check case: failed without the expected message"; exit 1; \
	fi

# Layout picture, for runs/ and the README
IMAGE_DEF ?= $(BUILD)/3_place.def
IMAGE ?= $(BUILD)/layout.png
IMAGE_WIDTH ?= 400
picture:
	QT_QPA_PLATFORM=offscreen VCU_DEF=$(IMAGE_DEF) VCU_IMAGE=$(abspath $(IMAGE)) VCU_WIDTH=$(IMAGE_WIDTH) \
	  $(OPENROAD_VIEW_EXE) -gui -exit flow/picture.tcl > $(BUILD)/picture.log 2>&1 || { tail $(BUILD)/picture.log; exit 1; }

# Floorplan and scan check on the placed design, and its own failing case
CHECK_DEF ?= $(BUILD)/3_3_place_gp.def
CHECK_LIMITS ?= signoff/bolide_vcu.limits.toml
CHECK_ENV = VCU_CONFIG=flow/config.mk VCU_LIMITS=$(CHECK_LIMITS) $(CHECK_EXTRA_ENV)
floorplan-check:
	$(CHECK_ENV) VCU_DEF=$(CHECK_DEF) $(OPENROAD_VIEW_EXE) -exit -no_splash scripts/ci_floorplan_check.tcl \
	  2>&1 | tee $(BUILD)/floorplan_check.log | grep -E "^check"; test $${PIPESTATUS[0]} -eq 0

floorplan-check-case:
	@if $(CHECK_ENV) VCU_DEF=$(CHECK_DEF) VCU_CASE=tests/cases/floorplan_pin_wrong_edge.tcl \
	    $(OPENROAD_VIEW_EXE) -exit -no_splash scripts/ci_floorplan_check.tcl > $(BUILD)/floorplan_case.log 2>&1; then \
	  echo "floorplan check passed a pin on the wrong edge"; exit 1; \
	elif grep -q "pin_sides .*FAIL.*hp_req_valid on east" $(BUILD)/floorplan_case.log; then \
	  echo "floorplan check caught the pin on the wrong edge"; \
	else \
	  tail -5 $(BUILD)/floorplan_case.log; exit 1; \
	fi

# The pin order check on two pins swapped along an edge, for a layout held to a pin contract's order
floorplan-order-case:
	@if $(CHECK_ENV) VCU_DEF=$(CHECK_DEF) VCU_CASE=tests/cases/floorplan_pin_order_swapped.tcl \
	    $(OPENROAD_VIEW_EXE) -exit -no_splash scripts/ci_floorplan_check.tcl > $(BUILD)/floorplan_order_case.log 2>&1; then \
	  echo "floorplan check passed two swapped pins"; exit 1; \
	elif grep -q "pin_order .*FAIL.*west at hp_req_" $(BUILD)/floorplan_order_case.log; then \
	  echo "floorplan check caught the swapped pins"; \
	else \
	  tail -5 $(BUILD)/floorplan_order_case.log; exit 1; \
	fi

# IR drop of the floorplan's grid at 1.25 times the peak power, which sign-off's power check
# measured over the peak workload's window at 72.2 mW (run closing_record3)
PEAK_MW ?= 72.2
ir-floorplan: place-global
	$(ORFS) run RUN_SCRIPT=$(abspath scripts/ir_floorplan.tcl) RUN_LOG_NAME_STEM=ir_floorplan \
	  VCU_PEAK_MW=$(PEAK_MW) VCU_IR_OUT=$(abspath $(REPORTS))/ir_floorplan $(if $(IR_MACRO_MW),VCU_MACRO_MW='$(IR_MACRO_MW)')

# Equivalence of the placed netlist with the RTL
EQUIV_LIBS := $(filter-out %FAKE.lib,$(wildcard $(LIB_DIR)/asap7sc7p5t_*_LVT_SS_*.lib* $(LIB_DIR)/asap7sc7p5t_*_SLVT_SS_*.lib*)) \
              $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_128x64.lib
equiv-netlist: place-global
	$(ORFS) run RUN_SCRIPT=$(abspath flow/write_netlist.tcl) RUN_LOG_NAME_STEM=3_3_place_gp_netlist \
	  VCU_STAGE_ODB=3_3_place_gp.odb VCU_STAGE_SDC=2_floorplan.sdc VCU_VERILOG=$(abspath $(BUILD))/3_3_place_gp.v

equiv: equiv-netlist
	$(call equiv_check,$(BUILD)/equiv,$(BUILD)/3_3_place_gp.v,$(SYNTH_DIR)/stages)

# The equivalence check on a netlist with one gate changed, which it must refuse
equiv-case: equiv-netlist
	sed -f tests/cases/equiv_and_to_or.sed $(BUILD)/3_3_place_gp.v > $(BUILD)/equiv_case.v
	@if $(call equiv_check,$(BUILD)/equiv_case,$(BUILD)/equiv_case.v,$(SYNTH_DIR)/stages); then \
	  echo "equivalence case: passed a changed netlist"; exit 1; \
	else \
	  echo "equivalence case: caught"; \
	fi

# Flow checks: unconstrained endpoints, legal macros, connected supplies, constraints that match nothing
FLOW_CHECK = $(ORFS) run RUN_SCRIPT=$(abspath flow/ci_checks.tcl) VCU_REPORT=$(abspath $(REPORTS))/ci
flow-checks: place-global
	mkdir -p $(REPORTS)
	$(FLOW_CHECK) RUN_LOG_NAME_STEM=ci_checks VCU_SOURCE_SDC=$(RESULTS)/1_2_yosys.sdc 2>&1 | grep "^flow check"; \
	  test $${PIPESTATUS[0]} -eq 0

# Each failure condition of the flow checks on its own bad input: item, damage script, constraints
FLOW_CASES := unconstrained_endpoints,tests/cases/flow_unconstrained_output.tcl,$(RESULTS)/1_2_yosys.sdc \
              macros,tests/cases/flow_macro_overlap.tcl,$(RESULTS)/1_2_yosys.sdc \
              supply_pins,tests/cases/flow_supply_pin_open.tcl,$(RESULTS)/1_2_yosys.sdc \
              sdc_matches,,$(abspath tests/cases/flow_sdc_unmatched.sdc)
flow-check-cases: place-global
	mkdir -p $(REPORTS)
	@for entry in $(FLOW_CASES); do \
	  IFS=, read item case sdc <<< "$$entry"; \
	  log=$(REPORTS)/ci_case_$$item.log; \
	  if $(FLOW_CHECK)_case RUN_LOG_NAME_STEM=ci_case_$$item VCU_CASE=$${case:+$(CURDIR)/$$case} \
	       VCU_SOURCE_SDC=$$sdc > $$log 2>&1; then \
	    echo "flow check case $$item: passed a bad input"; exit 1; \
	  elif grep -q "^flow check $$item .*FAIL" $$log; then \
	    echo "flow check case $$item: caught"; \
	  else \
	    tail -5 $$log; echo "flow check case $$item: failed without the expected item"; exit 1; \
	  fi; \
	done

# Sign-off's early checks on the placed DEF, in a folder of their own
early: place-global
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/3_3_place_gp.def --out build/signoff/early_$(notdir $(basename $(SIGNOFF_CONFIG)))

# The CI path: synthesis through global placement, then its checks
ci-flow: place-global
	$(MAKE) --no-print-directory flow-checks
	$(MAKE) --no-print-directory flow-check-cases
	$(MAKE) --no-print-directory floorplan-check
	$(MAKE) --no-print-directory floorplan-check-case
	$(MAKE) --no-print-directory early
	$(MAKE) --no-print-directory equiv

# Continuous integration: sign-off's front checks of the speed grade, of releases 2.2 and 3.0 and of
# releases 1.0 and 1.1, with nothing open, side by side with the testbench's phase case, the grade's
# runs at 0.9 ns, and the flows of the speed grade and of release 3.0 through global placement with
# their checks. The sources are written first, so that no two jobs run one stage.
CI_SIGNOFF := lock,design,bench,mutants,coverage
CI_GRADE_SIGNOFF := lock,design,bench
CI_COMPACT_SIGNOFF := lock,design
CI_RUNS := $(GRADE_CONFIG):$(CI_GRADE_SIGNOFF) $(GECO_CONFIG):$(CI_GRADE_SIGNOFF) $(SIGNOFF_CONFIG):$(CI_SIGNOFF) \
  $(ECO_CONFIG):$(CI_SIGNOFF) $(COMPACT_CONFIG):$(CI_COMPACT_SIGNOFF)
ci:
	@mkdir -p $(BUILD)
	@$(MAKE) --no-print-directory eco-src grade-src grade-eco-src compact-src || { echo "ci: sources failed"; exit 1; }
	@for entry in $(CI_RUNS); do \
	  config=$${entry%%:*}; checks=$${entry#*:}; name=$$(basename $$config .toml); \
	  echo "ci: signoff run $$config --only $$checks"; \
	  ( signoff run $$config --only $$checks --out build/signoff/ci_$$name > $(BUILD)/ci_$$name.log 2>&1; \
	    echo $$? > $(BUILD)/ci_$$name.status ) & \
	done; \
	echo "ci: make bench-phase-case, and the grade's twelve runs at 0.9 ns"; \
	( $(MAKE) --no-print-directory bench-phase-case TB_THREADS=2 > $(BUILD)/ci_bench.log 2>&1 && \
	  $(MAKE) --no-print-directory bench-design BENCH_DESIGN=$(GRADE_SRC)/design.json BENCH_PERIOD=0.9 TB_THREADS=2 \
	    >> $(BUILD)/ci_bench.log 2>&1; echo $$? > $(BUILD)/ci_bench.status ) & \
	echo "ci: make compact-ci-bench"; \
	( $(MAKE) --no-print-directory compact-ci-bench TB_THREADS=2 > $(BUILD)/ci_compact_bench.log 2>&1; \
	  echo $$? > $(BUILD)/ci_compact_bench.status ) & \
	echo "ci: make compact-ci-flow"; \
	( $(MAKE) --no-print-directory compact-ci-flow > $(BUILD)/ci_compact_flow.log 2>&1; \
	  echo $$? > $(BUILD)/ci_compact_flow.status ) & \
	echo "ci: make grade-ci-flow"; \
	$(MAKE) --no-print-directory grade-ci-flow > $(BUILD)/ci_flow.log 2>&1; echo $$? > $(BUILD)/ci_flow.status; \
	wait; \
	passed=0; failed=0; \
	for entry in $(CI_RUNS); do \
	  config=$${entry%%:*}; name=$$(basename $$config .toml); \
	  grep -E "^(PASS|FAIL|ERROR|OPEN|SIGNOFF)" $(BUILD)/ci_$$name.log; \
	  if [ "$$(cat $(BUILD)/ci_$$name.status)" = 0 ] && ! grep -qE "SIGNOFF (FAIL|ERROR)|^OPEN " $(BUILD)/ci_$$name.log; then \
	    passed=$$((passed + 1)); echo "ci: sign-off checks of $$name passed"; \
	  else \
	    failed=$$((failed + 1)); echo "ci: sign-off checks of $$name failed"; \
	  fi; \
	done; \
	grep -E "^(bench|sweep|workload|race|alloc|backpressure|core_reset|apb_reset|ecc|bist|second|counters)" $(BUILD)/ci_bench.log; \
	if [ "$$(cat $(BUILD)/ci_bench.status)" = 0 ]; then \
	  passed=$$((passed + 1)); echo "ci: testbench case and runs at 0.9 ns passed"; \
	else \
	  tail -20 $(BUILD)/ci_bench.log; failed=$$((failed + 1)); echo "ci: testbench case or runs at 0.9 ns failed"; \
	fi; \
	grep -E "^(flow check|check |equiv|floorplan|PASS|FAIL|ERROR|SIGNOFF)" $(BUILD)/ci_flow.log; \
	if [ "$$(cat $(BUILD)/ci_flow.status)" = 0 ]; then \
	  passed=$$((passed + 1)); echo "ci: flow checks passed"; \
	else \
	  tail -20 $(BUILD)/ci_flow.log; failed=$$((failed + 1)); echo "ci: flow checks failed"; \
	fi; \
	grep -E "^(compact-ci-bench|compact-bench-lanes|alloc_slot|bist_request|lanes)" $(BUILD)/ci_compact_bench.log; \
	if [ "$$(cat $(BUILD)/ci_compact_bench.status)" = 0 ]; then \
	  passed=$$((passed + 1)); echo "ci: release 3.0's repair tests passed"; \
	else \
	  tail -20 $(BUILD)/ci_compact_bench.log; failed=$$((failed + 1)); echo "ci: release 3.0's repair tests failed"; \
	fi; \
	grep -E "^(flow check|check |equiv|floorplan|shift check|stamp check|PASS|FAIL|ERROR|SIGNOFF)" $(BUILD)/ci_compact_flow.log; \
	if [ "$$(cat $(BUILD)/ci_compact_flow.status)" = 0 ]; then \
	  passed=$$((passed + 1)); echo "ci: release 3.0's flow checks passed"; \
	else \
	  tail -20 $(BUILD)/ci_compact_flow.log; failed=$$((failed + 1)); echo "ci: release 3.0's flow checks failed"; \
	fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Clock arrival at the registers and macros of the routed design, and the case that it must fail
CLOCK_REPORT_ENV = VCU_PLATFORM=$(PLATFORM_DIR) VCU_DEF=$(BUILD)/6_final.def \
  VCU_SDC=$(RESULTS)/6_final.sdc VCU_SPEF=$(RESULTS)/6_final.spef
clock-report:
	@mkdir -p $(REPORTS)
	$(CLOCK_REPORT_ENV) $(OPENROAD_VIEW_EXE) -exit -no_splash scripts/clock_report.tcl 2>&1 \
	  | tee $(REPORTS)/clock_report.log | grep "^clock:"; test $${PIPESTATUS[0]} -eq 0

clock-report-case:
	@mkdir -p $(REPORTS)
	@if $(CLOCK_REPORT_ENV) VCU_DAMAGE=tests/cases/clock_pin_cut.tcl $(OPENROAD_VIEW_EXE) -exit -no_splash \
	  scripts/clock_report.tcl > $(REPORTS)/clock_report_case.log 2>&1; then \
	  echo "clock-report-case: FAIL, a macro without a clock passed"; exit 1; \
	else \
	  grep "^clock: FAIL" $(REPORTS)/clock_report_case.log && echo "clock-report-case: failed as it must"; \
	fi

# Release 1.0's own checks on its build, after its sign-off run, which the IR map reads
BASE_CHECK_STEPS = "$(MAKE) --no-print-directory ir-map IR_SIGNOFF=build/signoff/$(DESIGN_TOP)" \
  "$(MAKE) --no-print-directory unit-picture" \
  "$(MAKE) --no-print-directory netlist-checks CHECK_SYNTH_NETLIST=$(BUILD)/synth/$(DESIGN_TOP).v \
     CHECK_PLACED_DEF=$(BUILD)/3_place.def CHECK_FINAL_DEF=$(BUILD)/6_final.def CHECK_FINAL_NETLIST=$(RESULTS)/6_final.v" \
  "$(MAKE) --no-print-directory ir-floorplan" \
  "$(MAKE) --no-print-directory clock-report" \
  "$(MAKE) --no-print-directory views-check" \
  "$(MAKE) --no-print-directory views-check-cases"
base-checks:
	@failed=0; \
	for step in $(BASE_CHECK_STEPS); do \
	  echo "base-checks: $$step"; \
	  eval "$$step" || { failed=$$((failed + 1)); echo "base-checks: step failed: $$step"; }; \
	done; \
	echo "base-checks: $$failed steps failed"; \
	test $$failed -eq 0

# The whole sign-off of every release from a clean checkout. Sources and syntheses come first, one at a
# time, since later releases copy earlier ones. The layouts then build in two lanes side by side, each
# lane in its own build folders: release 1.0 with release 1.1's ECO on it and then release 3.0, and the
# 1.2 GHz grade with release 2.2's ECO on it. The sign-off runs follow one at a time, each release's
# own checks running beside the next release's sign-off run. Every step runs even after one fails, and
# the target fails if any did.
SIGNOFF_LOGS := build/signoff/logs
SIGNOFF_PRELUDE := eco-src grade-src grade-eco-src compact-src synth eco-synth grade-synth grade-eco-synth compact-synth
SIGNOFF_LANES := "views eco-views eco-equiv eco-equiv-case compact-views compact-final-equiv-case" \
  "grade-views grade-equiv grade-equiv-case grade-eco-views grade-eco-equiv-case"
SIGNOFF_RUNS := $(SIGNOFF_CONFIG):base-checks $(ECO_CONFIG):eco-checks $(GRADE_CONFIG):grade-checks \
  $(GECO_CONFIG):grade-eco-checks $(COMPACT_CONFIG):compact-checks
signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@failed=0; \
	echo "signoff: sources and syntheses: make $(SIGNOFF_PRELUDE) ($$(date +%H:%M))"; \
	$(MAKE) --no-print-directory $(SIGNOFF_PRELUDE) || { failed=$$((failed + 1)); echo "signoff: step failed: sources and syntheses"; }; \
	lane=0; \
	for targets in $(SIGNOFF_LANES); do \
	  lane=$$((lane + 1)); \
	  echo "signoff: layout lane $$lane: make $$targets ($$(date +%H:%M))"; \
	  ( $(MAKE) --no-print-directory $$targets > $(SIGNOFF_LOGS)/lane_$$lane.log 2>&1; \
	    echo $$? > $(SIGNOFF_LOGS)/lane_$$lane.status ) & \
	done; \
	wait; \
	for number in $$(seq 1 $$lane); do \
	  cat $(SIGNOFF_LOGS)/lane_$$number.log; \
	  if [ "$$(cat $(SIGNOFF_LOGS)/lane_$$number.status)" != 0 ]; then \
	    failed=$$((failed + 1)); echo "signoff: step failed: layout lane $$number"; \
	  fi; \
	done; \
	echo "signoff: layouts built ($$(date +%H:%M))"; \
	checks=""; \
	for entry in $(SIGNOFF_RUNS); do \
	  config=$${entry%%:*}; \
	  echo "signoff: signoff run $$config ($$(date +%H:%M))"; \
	  signoff run $$config || { failed=$$((failed + 1)); echo "signoff: step failed: signoff run $$config"; }; \
	  if [ -n "$$checks" ]; then \
	    wait; cat $(SIGNOFF_LOGS)/$$checks.log; \
	    [ "$$(cat $(SIGNOFF_LOGS)/$$checks.status)" = 0 ] || { failed=$$((failed + 1)); echo "signoff: step failed: make $$checks"; }; \
	  fi; \
	  checks=$${entry#*:}; \
	  echo "signoff: make $$checks, beside the next sign-off run ($$(date +%H:%M))"; \
	  ( $(MAKE) --no-print-directory $$checks > $(SIGNOFF_LOGS)/$$checks.log 2>&1; \
	    echo $$? > $(SIGNOFF_LOGS)/$$checks.status ) & \
	done; \
	wait; cat $(SIGNOFF_LOGS)/$$checks.log; \
	[ "$$(cat $(SIGNOFF_LOGS)/$$checks.status)" = 0 ] || { failed=$$((failed + 1)); echo "signoff: step failed: make $$checks"; }; \
	echo "signoff: $$failed steps failed ($$(date +%H:%M))"; \
	test $$failed -eq 0

# Excerpt of a sign-off run's report for runs/ (make run-excerpt RUN_NAME=NAME REPORT=FILE)
REPORT ?= build/signoff/$(DESIGN_TOP)/report.json
run-excerpt:
	python3 scripts/report_excerpt.py $(REPORT) $(RUN_NAME) runs/$(RUN_NAME).report.json
