# Release 3.0: the compact derivative, release 2.2's function at 1.0 GHz in a smaller outline
#
# Built from release 2.2's patched sources (the copy that grade-eco-src writes), with release 3.0's
# repairs and their tests (compact/*.patch), in its own build folder and flow variant, with release 1.0's constraints and the layout settings of
# flow/compact/config.mk. The release 1.0 targets run there through a sub-make.

COMPACT_BUILD ?= build/compact
COMPACT_SRC := $(COMPACT_BUILD)/src
COMPACT_STAMPS := $(COMPACT_BUILD)/stamps
COMPACT_VARIANT := compact
COMPACT_FLOW_CONFIG ?= flow/compact/config.mk
COMPACT_PATCHES := $(sort $(wildcard compact/*.patch))
COMPACT_REPAIR_TESTS := alloc_slot bist_request lanes poison_room clear_live lane_turn
COMPACT_CONFIG := signoff/bolide_vcu_compact.toml
COMPACT_LIMITS := signoff/bolide_vcu_compact.limits.toml
COMPACT_SIGNOFF := build/signoff/bolide_vcu_compact
COMPACT_RESULTS := $(COMPACT_BUILD)/orfs/results/asap7/$(DESIGN_TOP)/$(COMPACT_VARIANT)
COMPACT_REPORTS := $(COMPACT_BUILD)/reports
COMPACT_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(COMPACT_SRC)/design.json"))["files"]))' 2>/dev/null)

COMPACT_MAKE = $(MAKE) --no-print-directory BUILD=$(COMPACT_BUILD) FLOW_VARIANT=$(COMPACT_VARIANT) \
  FLOW_CONFIG=$(COMPACT_FLOW_CONFIG) \
  FLOW_EXTRA_CONFIG='flow/config.mk flow/compact/pins.tcl $(PIN_CONTRACT) flow/1200mhz/post_global_place.tcl \
    flow/1200mhz/spares.tcl' \
  RTL_FILES='$(COMPACT_RTL_FILES)' CHECK_LIMITS=$(COMPACT_LIMITS) SIGNOFF_CONFIG=$(COMPACT_CONFIG) \
  CHECK_EXTRA_ENV='$(COMPACT_CHECK_ENV)'

# The floorplan check holds release 3.0 to its own utilization band before the tree and repair
# (release 1.0's 48 to 56% scaled by the planned 64.6% over 56%) and to release 1.0's pin order
COMPACT_CHECK_ENV = VCU_UTIL_LOW=55.4 VCU_UTIL_HIGH=64.6 VCU_PIN_ORDER=$(PIN_CONTRACT)

.PHONY: compact-src compact-synth compact-floorplan compact-place-global compact-place compact-cts compact-grt \
        compact-route compact-final compact-trial compact-signoff compact-checks compact-bench-lanes \
        compact-faults-kept compact-faults-kept-judge compact-ci-bench compact-mends-undone

# Release 2.2's patched sources with release 3.0's patches, and a design file whose core clock is
# back at 1.0 ns and whose flow is release 3.0's
compact-src: grade-eco-src
	@$(STAGE) $(COMPACT_STAMPS)/src.sha $(GECO_STAMPS)/src.sha $(COMPACT_PATCHES) compact/compact.mk -- \
	  $(MAKE) --no-print-directory do-compact-src

do-compact-src:
	rm -rf $(COMPACT_SRC)
	mkdir -p $(COMPACT_SRC)
	cp -r $(GECO_SRC)/rtl $(GECO_SRC)/tb $(COMPACT_SRC)/
	for patch in $(COMPACT_PATCHES); do \
	  echo "Applying $$patch"; patch -p1 -s -d $(COMPACT_SRC) < $$patch || exit 1; \
	done
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  fix = lambda p: p.replace(sys.argv[2] + "/", sys.argv[3] + "/"); \
	  d["files"] = [fix(p) for p in d["files"]]; d["bench"]["files"] = [fix(p) for p in d["bench"]["files"]]; \
	  core = [c for c in d["clocks"] if c["port"] == "clk_core"][0]; \
	  core["period_ns"] = 1.0; core["target_ns"] = 1.0; \
	  d["flow"] = {"config": sys.argv[4], "sdc": ["constraints/" + m + ".sdc" for m in ("func", "shift", "mbist")]}; \
	  json.dump(d, open(sys.argv[5], "w"), indent=2)' $(GECO_SRC)/design.json $(GECO_SRC) $(COMPACT_SRC) \
	  $(COMPACT_FLOW_CONFIG) $(COMPACT_SRC)/design.json
	@grep -q '"period_ns": 1.0' $(COMPACT_SRC)/design.json || { echo "compact-src: no 1.0 ns core period in the design file"; exit 1; }

# The flow's stages in release 3.0's folder
compact-synth: compact-src
	@$(COMPACT_MAKE) synth
compact-floorplan compact-place-global compact-place compact-cts compact-grt compact-route compact-final: compact-src
	@$(COMPACT_MAKE) $(patsubst compact-%,%,$@)

# Trial: release 3.0's netlist, placed and globally routed in the new outline with release 1.0's
# floorplan rules (its pin script and no spares), before any floorplan change
COMPACT_TRIAL := build/compact_trial
COMPACT_NETLIST := $(COMPACT_BUILD)/synth/$(DESIGN_TOP).v
COMPACT_TRIAL_MAKE = $(MAKE) --no-print-directory BUILD=$(COMPACT_TRIAL) FLOW_VARIANT=compact_trial \
  VCU_DIE_WIDTH=$(COMPACT_DIE_WIDTH) VCU_DIE_HEIGHT=$(COMPACT_DIE_HEIGHT) SYNTH_FROM=$(COMPACT_NETLIST) \
  RTL_FILES='$(COMPACT_RTL_FILES)' CHECK_LIMITS=$(COMPACT_LIMITS) SIGNOFF_CONFIG=$(COMPACT_CONFIG)
COMPACT_DIE_WIDTH = $(shell sed -n 's/^export VCU_DIE_WIDTH ?= \([0-9.]*\)$$/\1/p' $(COMPACT_FLOW_CONFIG))
COMPACT_DIE_HEIGHT = $(shell sed -n 's/^export VCU_DIE_HEIGHT ?= \([0-9.]*\)$$/\1/p' $(COMPACT_FLOW_CONFIG))
compact-trial: compact-synth
	@$(COMPACT_TRIAL_MAKE) grt

compact-trial-%: compact-synth
	@$(COMPACT_TRIAL_MAKE) $*

# Floorplan IR drop with release 3.0's bumps, on its first global placement, at release 1.1's peak
# window (72.2 mW, run closing_record3), which the error log and the spare cells barely change
compact-ir-floorplan: compact-src
	@$(COMPACT_MAKE) ir-floorplan

# Equivalence of the placed netlist with release 2.2's RTL, the CI path, and sign-off's early checks
compact-equiv compact-equiv-case compact-early compact-floorplan-check compact-floorplan-order-case compact-views \
compact-clock-report: compact-src
	@$(COMPACT_MAKE) $(patsubst compact-%,%,$@)

# The CI path with release 3.0's floorplan check, its pin order case included
compact-ci-flow: compact-src
	@$(COMPACT_MAKE) ci-flow
	@$(COMPACT_MAKE) floorplan-order-case
	@$(COMPACT_MAKE) shift-check shift-check-case
	@$(MAKE) --no-print-directory stamp-check

# Equivalence of the routed netlist with release 3.0's RTL, and with release 2.0's, which must refuse it
COMPACT_LOGIC_NETLIST := $(COMPACT_BUILD)/6_final_logic.v
compact-final-equiv: compact-final
	@$(STAGE) $(COMPACT_STAMPS)/final_netlist.sha $(COMPACT_STAMPS)/final.sha flow/write_netlist.tcl -- \
	  $(COMPACT_MAKE) equiv-netlist-run EQUIV_STAGE=6_final EQUIV_NETLIST=$(abspath $(COMPACT_LOGIC_NETLIST))
	@$(MAKE) --no-print-directory compact-final-equiv-run RTL_FILES="$(COMPACT_RTL_FILES)"

compact-final-equiv-run:
	$(call equiv_check,$(COMPACT_BUILD)/equiv_final,$(COMPACT_LOGIC_NETLIST),$(COMPACT_BUILD)/synth/stages)

compact-final-equiv-case: compact-final-equiv grade-synth
	@if $(MAKE) --no-print-directory compact-final-equiv-case-run RTL_FILES="$(GRADE_RTL_FILES)" \
	    > $(COMPACT_BUILD)/equiv_final_case.log 2>&1; then \
	  echo "compact equivalence case: release 3.0's netlist passed against release 2.0's RTL"; exit 1; \
	elif grep -q "equiv: FAIL" $(COMPACT_BUILD)/equiv_final_case.log; then \
	  echo "compact equivalence case: refused against release 2.0's RTL, as it must be"; \
	else \
	  tail -5 $(COMPACT_BUILD)/equiv_final_case.log; echo "compact equivalence case: the check did not run"; exit 1; \
	fi

compact-final-equiv-case-run:
	$(call equiv_check,$(COMPACT_BUILD)/equiv_final_case,$(COMPACT_LOGIC_NETLIST),$(GRADE_BUILD)/synth/stages)

# SLVT count after each repair step; the swap pass runs inside the clock tree stage's session, whose
# hook writes its DEF into the flow's results
COMPACT_STEP_DEFS = $(patsubst $(COMPACT_BUILD)/%,%,$(COMPACT_RESULTS))
COMPACT_SLVT_STEPS = synthesis=synth/$(DESIGN_TOP).v floorplan=2_floorplan.def global_placement=3_3_place_gp.def \
  placement_repair=3_place.def vt_swap_pass=$(COMPACT_STEP_DEFS)/4_1_vt_swap_pass.def clock_tree_repair=4_cts.def \
  global_route_repair=5_1_grt.def detailed_route=5_route.def final=6_final.def
compact-slvt-trace: compact-src
	@$(COMPACT_MAKE) slvt-trace SLVT_TRACE_STEPS='$(COMPACT_SLVT_STEPS)'

# Layout picture with the units coloured, for runs/ and the README
compact-unit-picture: compact-src
	@$(COMPACT_MAKE) unit-picture UNIT_RUN="$(UNIT_RUN)"

# Utilization is held to the planned 64.6% with release 1.0's half point of room, as 56% was
# The spare listing's case reads release 3.0's own floorplan, which has no spare cells yet
COMPACT_CHECK_STEPS = "$(COMPACT_MAKE) netlist-checks NETLIST_WORK=$(COMPACT_BUILD)/netlist_checks \
     NETLIST_RTL='$(COMPACT_RTL_FILES)' CHECK_SYNTH_NETLIST=$(COMPACT_NETLIST) \
     CHECK_FINAL_DEF=$(COMPACT_BUILD)/6_final.def CHECK_FINAL_NETLIST=$(COMPACT_RESULTS)/6_final.v" \
  "$(MAKE) --no-print-directory compact-slvt-trace" \
  "$(COMPACT_MAKE) shift-check SHIFT_NETLIST=$(COMPACT_RESULTS)/6_final.v" \
  "$(COMPACT_MAKE) shift-check-case SHIFT_NETLIST=$(COMPACT_RESULTS)/6_final.v" \
  "$(MAKE) --no-print-directory stamp-check" \
  "$(MAKE) --no-print-directory compact-bench-lanes TB_THREADS=2" \
  "$(MAKE) --no-print-directory compact-faults-kept TB_THREADS=2" \
  "$(MAKE) --no-print-directory compact-mends-undone TB_THREADS=2" \
  "$(COMPACT_MAKE) utilization UTIL_MAX=65.1" \
  "$(COMPACT_MAKE) utilization-case UTIL_MAX=65.1" \
  "$(COMPACT_MAKE) floorplan-check" \
  "$(COMPACT_MAKE) floorplan-check-case" \
  "$(COMPACT_MAKE) floorplan-order-case" \
  "$(COMPACT_MAKE) spares-list" \
  "$(COMPACT_MAKE) spares-list-case SPARES_CASE_DEF=$(COMPACT_BUILD)/2_floorplan.def" \
  "$(COMPACT_MAKE) clock-report" \
  "$(COMPACT_MAKE) clock-report-case" \
  "$(COMPACT_MAKE) ir-map IR_SIGNOFF=$(COMPACT_SIGNOFF)" \
  "$(COMPACT_MAKE) unit-picture" \
  "$(MAKE) --no-print-directory compact-ir-floorplan" \
  "$(COMPACT_MAKE) views-check-timing views-check-gds" \
  "$(COMPACT_MAKE) views-check-cases-run"
compact-checks:
	@failed=0; \
	for step in $(COMPACT_CHECK_STEPS); do \
	  echo "compact-checks: $$step"; \
	  eval "$$step" || { failed=$$((failed + 1)); echo "compact-checks: step failed: $$step"; }; \
	done; \
	echo "compact-checks: $$failed steps failed"; \
	test $$failed -eq 0

# Release 3.0's tests of its repairs: alloc_slot, bist_request and lanes also run inside the bench's
# backpressure, bist and ecc runs at 8 lanes, as poison_room, clear_live and lane_turn do inside
# backpressure; lanes runs again here at 6 and 10 lanes
COMPACT_LANE_COUNTS := 6 10
compact_json = $(shell python3 -c 'import json; d = json.load(open("$(1)")); print(" ".join($(2)))' 2>/dev/null)
COMPACT_TB_FILES = $(call compact_json,$(COMPACT_SRC)/design.json,[f for f in d["bench"]["files"] if "/models/" not in f])
compact-bench-lanes: compact-src
	@failed=0; \
	for lanes in $(COMPACT_LANE_COUNTS); do \
	  echo "compact-bench-lanes: +test=lanes at WALK_LANES $$lanes"; \
	  dir=$(COMPACT_BUILD)/tb_lanes_$$lanes; \
	  rtl=$$(scripts/bench/lane_rtl.sh $(COMPACT_SRC)/design.json $$lanes $$dir/rtl) || exit 1; \
	  $(MAKE) --no-print-directory bench TB_BUILD=$$dir TB_RUNS=lanes TB_VFLAGS=-GWALK_LANES=$$lanes \
	    RTL_FILES="$$rtl" TB_FILES='$(COMPACT_TB_FILES)' || failed=1; \
	done; \
	test $$failed -eq 0

# The same tests on the RTL of releases 1.0 to 2.2, which keep the faults: each must fail there on
# its fault's own mismatch (other mismatches, such as ID, differ by release), alloc_slot,
# bist_request and poison_room at 8 lanes and lanes at 10. clear_live and lane_turn must show no
# mismatch of their own there: clear_live's fault came with release 3.0's count of responses buffered
# at a clear, and lane_turn's with its slot reserved at transfer, as releases 1.0 to 2.2 reserve none
# and do not keep the eight-edge bound while responses are held back.
COMPACT_OLD_RELEASES := 1.0:design.json 1.1:$(ECO_SRC)/design.json 2.0:$(GRADE_SRC)/design.json \
  2.2:$(GECO_SRC)/design.json
compact-faults-kept: compact-src
	@mkdir -p $(COMPACT_BUILD)/faults_kept
	@for entry in $(COMPACT_OLD_RELEASES); do \
	  release=$${entry%%:*}; design=$${entry#*:}; \
	  for lanes in 8 10; do \
	    runs="$(filter-out lanes,$(COMPACT_REPAIR_TESTS))"; [ $$lanes = 8 ] || runs=lanes; \
	    dir=$(COMPACT_BUILD)/faults_kept/$$release-$$lanes; \
	    rtl=$$(scripts/bench/lane_rtl.sh $$design $$lanes $$dir/rtl) || exit 1; \
	    $(MAKE) --no-print-directory bench TB_BUILD=$$dir TB_RUNS="$$runs" TB_VFLAGS=-GWALK_LANES=$$lanes \
	      RTL_FILES="$$rtl" TB_FILES='$(COMPACT_TB_FILES)' > $$dir.log 2>&1 & \
	  done; \
	done; \
	wait
	@$(MAKE) --no-print-directory compact-faults-kept-judge

compact-faults-kept-judge:
	@failed=0; \
	for entry in $(COMPACT_OLD_RELEASES); do \
	  release=$${entry%%:*}; \
	  for lanes in 8 10; do \
	    runs="$(filter-out lanes,$(COMPACT_REPAIR_TESTS))"; [ $$lanes = 8 ] || runs=lanes; \
	    log=$(COMPACT_BUILD)/faults_kept/$$release-$$lanes.log; \
	    for run in $$runs; do \
	      case $$run in \
	        alloc_slot|poison_room) sign="pending bits not live within 8 edges";; \
	        bist_request) sign="carried out with the allocation of edge";; \
	        clear_live) sign="FAIL_CLR of live socket";; \
	        lane_turn) sign="pending bits not live within 8 edges|walk read with no slot";; \
	        *) sign="CONFIG reads";; \
	      esac; \
	      runlog=$(COMPACT_BUILD)/faults_kept/$$release-$$lanes/$$run.log; \
	      if [ $$run = clear_live ] || [ $$run = lane_turn ]; then \
	        if grep -q "^$$run  *pass" $$log; then \
	          echo "compact-faults-kept: release $$release, $$lanes lanes: $$run passes, as the fault is release 3.0's own"; \
	        elif grep -q "^$$run  *FAIL" $$log && grep -q "MISMATCH" $$runlog && ! grep -qE "MISMATCH.*($$sign)" $$runlog; then \
	          echo "compact-faults-kept: release $$release, $$lanes lanes: $$run shows no fault of its own, as the fault is release 3.0's ($$(grep -m1 MISMATCH $$runlog | sed 's/.*MISMATCH //' | cut -c1-60) differs by release)"; \
	        else \
	          tail -5 $$log; echo "compact-faults-kept: FAIL, release $$release, $$lanes lanes: $$run fails on its fault or did not run"; failed=1; \
	        fi; \
	      elif grep -q "^$$run  *FAIL" $$log && grep -q "MISMATCH.*$$sign" $$runlog; then \
	        echo "compact-faults-kept: release $$release, $$lanes lanes: $$run fails, as the fault is kept ($$(grep -m1 "MISMATCH.*$$sign" $$runlog | sed 's/.*MISMATCH //' | cut -c1-100))"; \
	      elif grep -q "^$$run  *FAIL" $$log; then \
	        echo "compact-faults-kept: FAIL, release $$release, $$lanes lanes: $$run fails, but not on its fault ($$sign)"; failed=1; \
	      elif grep -q "^$$run  *pass" $$log; then \
	        echo "compact-faults-kept: FAIL, release $$release, $$lanes lanes: $$run passes"; failed=1; \
	      else \
	        tail -5 $$log; echo "compact-faults-kept: FAIL, release $$release, $$lanes lanes: $$run did not run"; failed=1; \
	      fi; \
	    done; \
	  done; \
	done; \
	test $$failed -eq 0

# Each mend of the second and third passes undone on a copy of release 3.0's sources, which the bench
# must fail
COMPACT_HAND_CHANGES := $(sort $(wildcard tests/cases/bench/release_3_0/hand_*.patch))
compact-mends-undone: compact-src
	@$(MAKE) --no-print-directory bench-hand-changes HAND_SRC=$(COMPACT_SRC) HAND_CHANGES='$(COMPACT_HAND_CHANGES)' \
	  HAND_PERIODS=1

# The repair tests for CI: release 3.0's bench at 8 lanes, then lanes at 6 and 10
compact-ci-bench: compact-src
	@echo "compact-ci-bench: $(COMPACT_REPAIR_TESTS) at WALK_LANES 8"
	@$(MAKE) --no-print-directory bench TB_BUILD=$(COMPACT_BUILD)/tb_ci TB_RUNS="$(COMPACT_REPAIR_TESTS)" \
	  RTL_FILES='$(COMPACT_RTL_FILES)' TB_FILES='$(COMPACT_TB_FILES)'
	@$(MAKE) --no-print-directory compact-bench-lanes

# Release 3.0's whole sign-off alone: its sources and the grade's synthesis (for the refused
# equivalence), its layout and views, the sign-off run, then its own checks. Every step runs even
# after one fails, and the target fails if any did. SIGNOFF_ARGS adds options to the sign-off run,
# such as --record after a change that moves its figures.
SIGNOFF_ARGS ?=
compact-signoff:
	@failed=0; \
	for step in "$(MAKE) --no-print-directory compact-src compact-synth grade-synth" \
	    "$(MAKE) --no-print-directory compact-views compact-final-equiv-case" \
	    "signoff run $(COMPACT_CONFIG) $(SIGNOFF_ARGS)" "$(MAKE) --no-print-directory compact-checks"; do \
	  echo "compact-signoff: $$step ($$(date +%H:%M))"; \
	  eval "$$step" || { failed=$$((failed + 1)); echo "compact-signoff: step failed: $$step"; }; \
	done; \
	echo "compact-signoff: $$failed steps failed ($$(date +%H:%M))"; \
	test $$failed -eq 0
