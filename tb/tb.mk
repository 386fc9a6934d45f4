# Testbench runs

TB_TOP := bolide_vcu_tb
TB_BUILD := build/tb
TB_THREADS ?= 3
TB_FILES := tb/vcu_ref_model.sv tb/vcu_link_model.sv tb/vcu_hp_model.sv tb/vcu_mc_model.sv \
            tb/vcu_apb_master.sv tb/bolide_vcu_tb.sv
TB_RUNS := sweep_clean sweep_full workload race alloc_mask backpressure core_reset apb_reset ecc bist \
           second_failure
TB_PERIOD := +period_ns=1
TB_VFLAGS ?=
TB_PLUSARGS ?=

# Design sources in design.json order, else every RTL file with the packages first
TB_RTL = $(or $(RTL_FILES),$(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))

# Kit cells that the RTL instantiates; sign-off brings its own
TB_CELLS := $(wildcard tb/cells/*.sv)

# Macro models, their package first
TB_MACRO_PKG := $(wildcard tb/models/vcu_macro_pkg.sv)
TB_MACROS := $(TB_MACRO_PKG) $(filter-out $(TB_MACRO_PKG),$(wildcard tb/models/*.sv))


-include tools/sim.mk

.PHONY: bench bench-build bench-run bench-sim

bench-build:
	mkdir -p $(TB_BUILD)
	verilator --binary --timing -j $(TB_THREADS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1fs \
	  --top-module $(TB_TOP) -Mdir $(TB_BUILD)/obj -o vbench $(TB_VFLAGS) \
	  $(TB_CELLS) $(TB_MACROS) $(TB_RTL) $(TB_FILES) > $(TB_BUILD)/build.log 2>&1 || { tail -40 $(TB_BUILD)/build.log; exit 1; }

# Run every test, report each, and fail if any run fails
bench: bench-build
	@$(MAKE) --no-print-directory bench-run

bench-run:
	@failed=0; \
	for run in $(TB_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(TB_BUILD)/obj/vbench +test=$$run $(TB_PLUSARGS) $(TB_PERIOD) > $(TB_BUILD)/$$run.log 2>&1; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -v '^- ' $(TB_BUILD)/$$run.log | tail -1); \
	  if [ "$$last" = "$${last#*BENCH PASS}" ] || grep -q "BENCH FAIL" $(TB_BUILD)/$$run.log; then \
	    verdict=FAIL; failed=1; else verdict=pass; fi; \
	  printf '%-16s %-5s %6.2f s  %s\n' $$run $$verdict $$(echo "$$end - $$start" | bc) "$$(grep -m1 'BENCH FAIL' $(TB_BUILD)/$$run.log)"; \
	done; \
	exit $$failed

bench-sim:
	mkdir -p $(TB_BUILD)/sim
	@failed=0; \
	for run in $(TB_RUNS); do \
	  $(call sim_run,$(TB_TOP),$(TB_CELLS) $(TB_MACROS) $(TB_RTL) $(TB_FILES),+test=$$run $(TB_PERIOD),$(TB_BUILD)/sim/$$run.log); \
	  if ! grep -v '^- ' $(TB_BUILD)/sim/$$run.log | tail -1 | grep -q "BENCH PASS" || grep -q "BENCH FAIL" $(TB_BUILD)/sim/$$run.log; then \
	    echo "$$run FAIL"; failed=1; else echo "$$run pass"; fi; \
	done; \
	exit $$failed

# Testbench of another design file's sources (the copies that the ECO and the grade write), with
# their runs at a chosen core period
BENCH_DESIGN ?= design.json
BENCH_PERIOD ?= 1
BENCH_DIR ?= build/tb_$(subst .,p,$(BENCH_PERIOD))
bench_json = $(shell python3 -c 'import json; d = json.load(open("$(BENCH_DESIGN)")); print(" ".join($(1)))' 2>/dev/null)
bench-design:
	@test -f $(BENCH_DESIGN) || { echo "bench-design: no design file $(BENCH_DESIGN)"; exit 1; }
	@echo "bench-design: $(BENCH_DESIGN) at +period_ns=$(BENCH_PERIOD) in $(BENCH_DIR)"
	@$(MAKE) --no-print-directory bench TB_BUILD=$(BENCH_DIR) RTL_FILES='$(call bench_json,d["files"])' \
	  TB_FILES='$(call bench_json,[f for f in d["bench"]["files"] if "/models/" not in f])' \
	  TB_RUNS='$(call bench_json,[a.replace("+test=", "") for a in d["bench"]["plusargs"]])' \
	  TB_PERIOD=+period_ns=$(BENCH_PERIOD)

# The bench must fail when an APB edge meets a core edge: on every edge, and on the first APB edge alone
PHASE_CASES := $(sort $(wildcard tests/cases/bench/apb_phase_*.args))
bench-phase-case: bench-build
	@test -n "$(PHASE_CASES)" || { echo "bench-phase-case: no cases"; exit 1; }
	@failed=0; \
	for case in $(PHASE_CASES); do \
	  name=$$(basename $$case .args); args=$$(cat $$case); \
	  $(TB_BUILD)/obj/vbench $$args > $(TB_BUILD)/$$name.log 2>&1; \
	  if grep -q "BENCH FAIL.*edges coincide" $(TB_BUILD)/$$name.log; then \
	    echo "bench-phase-case: $$name caught ($$(grep -m1 'edges coincide' $(TB_BUILD)/$$name.log | sed 's/.*coincide/coincide/'))"; \
	  else \
	    tail -3 $(TB_BUILD)/$$name.log; echo "bench-phase-case: FAIL, $$name passed ($$args)"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# Hand changes of release 1.1's RTL that the bench must catch, each on a copy of the sources
HAND_SRC ?= build/eco/src
HAND_CHANGES := $(sort $(wildcard tests/cases/bench/hand_*.patch))
HAND_PERIODS ?= 1 0.833
bench-hand-changes:
	@test -f $(HAND_SRC)/design.json || { echo "bench-hand-changes: no sources in $(HAND_SRC)"; exit 1; }
	@failed=0; \
	for patch in $(HAND_CHANGES); do \
	  name=$$(basename $$patch .patch); copy=build/hand/$$name; \
	  rm -rf $$copy; mkdir -p $$copy; cp -r $(HAND_SRC)/rtl $(HAND_SRC)/tb $$copy/; \
	  patch -p1 -s -d $$copy < $$patch || { echo "bench-hand-changes: $$name does not apply"; exit 1; }; \
	  python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	    fix = lambda p: p.replace(sys.argv[2] + "/", sys.argv[3] + "/"); \
	    d["files"] = [fix(p) for p in d["files"]]; d["bench"]["files"] = [fix(p) for p in d["bench"]["files"]]; \
	    json.dump(d, open(sys.argv[3] + "/design.json", "w"), indent=2)' $(HAND_SRC)/design.json $(HAND_SRC) $$copy; \
	  for period in $(HAND_PERIODS); do \
	    echo "bench-hand-changes: $$name at +period_ns=$$period"; \
	    if $(MAKE) --no-print-directory bench-design BENCH_DESIGN=$$copy/design.json BENCH_PERIOD=$$period \
	        BENCH_DIR=$$copy/tb_$$period > $$copy/bench_$$period.log 2>&1; then \
	      echo "bench-hand-changes: $$name passed the bench at $$period ns"; failed=1; \
	    elif grep -q "FAIL " $$copy/bench_$$period.log; then \
	      grep "FAIL " $$copy/bench_$$period.log | sed "s/^/  /"; echo "bench-hand-changes: $$name caught at $$period ns"; \
	    else \
	      tail -5 $$copy/bench_$$period.log; echo "bench-hand-changes: $$name did not run at $$period ns"; failed=1; \
	    fi; \
	  done; \
	done; \
	test $$failed -eq 0
