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
	verilator --binary --timing -j $(TB_THREADS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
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
