# Bump pad variants

.PHONY: pad-variant pad-variant-case

# The release's routed block with its supply pins made for another pad size, in its own folder
# (make pad-variant PAD_UM=6)
PAD_UM ?= 16
PAD_THREADS ?= 4
PAD_DIR ?= build/pads/pad$(PAD_UM)
PAD_RELEASE = $(ORFS_WORK)/results/asap7/$(DESIGN_TOP)/base
PAD_RESULTS = $(PAD_DIR)/orfs/results/asap7/$(DESIGN_TOP)/base
PAD_LOG = $(PAD_DIR)/orfs/logs/asap7/$(DESIGN_TOP)/base/pad_variant.log

pad-variant:
	mkdir -p $(PAD_RESULTS) $(PAD_DIR)/synth
	cp $(PAD_RELEASE)/6_final.odb $(PAD_RELEASE)/6_final.sdc $(PAD_RESULTS)/
	ln -sf $(abspath $(NETLIST)) $(PAD_DIR)/synth/
	ln -sf $(PAD_RELEASE)/6_final.gds $(PAD_RESULTS)/
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
	  WORK_HOME=$(abspath $(PAD_DIR)/orfs) FLOW_VARIANT=base NUM_CORES=$(PAD_THREADS) $(ORFS_TOOL_VARS) \
	  VCU_BUMP_PAD=$(PAD_UM) VCU_FLOW_DIR=$(abspath flow) VCU_DEF=$(abspath $(PAD_DIR))/6_final.def \
	  $(if $(PAD_CASE),VCU_CASE=$(abspath $(PAD_CASE))) \
	  run RUN_SCRIPT=$(abspath scripts/pad_variant.tcl) RUN_LOG_NAME_STEM=pad_variant
	@grep -E "^pads:" $(PAD_LOG)
	@grep -q "^pads: wrote" $(PAD_LOG) || { echo "pads: FAIL, no DEF written for $(PAD_UM) um"; exit 1; }

# The variant must refuse landings that differ from the release's
pad-variant-case:
	@mkdir -p build/pads
	@if $(MAKE) --no-print-directory pad-variant PAD_DIR=build/pads/case \
	    PAD_CASE=tests/cases/pad_variant_stray_landing.tcl > build/pads/case.log 2>&1; then \
	  echo "pad-variant-case: FAIL, a stray landing was passed"; exit 1; \
	elif grep -q "^pads: FAIL, the landings of VDD differ" build/pads/case.log; then \
	  echo "pad-variant-case: caught: $$(grep '^pads: FAIL' build/pads/case.log | head -1)"; \
	else \
	  tail -5 build/pads/case.log; echo "pad-variant-case: FAIL, no landing message"; exit 1; \
	fi
