# Read-back checks of the hand-off views

# The block's own timing is taken from the routed DEF and SPEF, once a corner, and the model's
# timing from the views in VIEW_DIR, so that the failing cases can point at a damaged copy.
VIEW_DIR ?= $(BUILD)/views
VIEW_CHECK := $(BUILD)/views_check
VIEW_RESULTS = $(RESULTS)
# The model may read at most 2 ps more slack than the block, a quarter of the hold uncertainty, and
# at most 10 ps less, a third of the setup uncertainty
VIEW_OPTIMISM := 2
VIEW_PESSIMISM := 10
VIEW_LAYER_MAP := $(PLATFORM_DIR)/KLayout/asap7.lyt
VIEW_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
VIEW_BLOCK_LEFS := $(VIEW_TECH_LEF) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
  $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
view_tag = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
view_libs = $(filter-out %FAKE.lib,$(wildcard $(LIB_DIR)/asap7sc7p5t_*_LVT_$(call view_tag,$(1))_* \
  $(LIB_DIR)/asap7sc7p5t_*_SLVT_$(call view_tag,$(1))_*)) $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_128x64.lib

.PHONY: views-check views-check-timing views-check-gds views-check-cases

# Block timing at one corner
$(VIEW_CHECK)/block_%.txt: $(BUILD)/6_final.def $(VIEW_RESULTS)/6_final.spef constraints/views.sdc \
                           constraints/bolide_vcu.sdc scripts/views/port_timing.tcl
	@mkdir -p $(VIEW_CHECK)
	@VCU_SIDE=block VCU_CORNER=$* VCU_SDC=constraints/views.sdc VCU_TABLE=$@.new \
	  VCU_TECH_LEFS="$(VIEW_BLOCK_LEFS)" VCU_LIBS="$(call view_libs,$*)" VCU_DEF=$(BUILD)/6_final.def \
	  VCU_SPEF=$(VIEW_RESULTS)/6_final.spef $(OPENROAD_VIEW_EXE) -exit -no_splash scripts/views/port_timing.tcl \
	  > $(VIEW_CHECK)/block_$*.log 2>&1 || { grep "^views:" $(VIEW_CHECK)/block_$*.log; tail -5 $(VIEW_CHECK)/block_$*.log; exit 1; }
	@grep "^views:" $(VIEW_CHECK)/block_$*.log
	@mv $@.new $@

# Model timing at one corner against the block's
# $(1): corner, $(2): views folder, $(3): work folder
define view_timing
mkdir -p $(3) && \
VCU_SIDE=model VCU_CORNER=$(1) VCU_SDC=constraints/views.sdc VCU_TABLE=$(3)/model_$(1).txt \
  VCU_TECH_LEFS="$(VIEW_TECH_LEF)" VCU_VIEW_LEF=$(2)/$(DESIGN_TOP).lef VCU_VIEW_LIB=$(2)/$(DESIGN_TOP)_$(1).lib \
  $(OPENROAD_VIEW_EXE) -exit -no_splash scripts/views/port_timing.tcl > $(3)/model_$(1).log 2>&1; \
status=$$?; grep "^views:" $(3)/model_$(1).log; \
if [ $$status -ne 0 ]; then tail -3 $(3)/model_$(1).log; echo "views: FAIL, $(1) model session ended with $$status"; false; \
else tclsh scripts/views/compare_timing.tcl $(1) $(VIEW_CHECK)/block_$(1).txt $(3)/model_$(1).txt $(VIEW_OPTIMISM) $(VIEW_PESSIMISM); fi
endef

# GDS outline and pins against the LEF
# $(1): views folder
define view_gds
test -n "$(PYTHON_EXE)" || { echo "views: FAIL, PYTHON_EXE is not set"; false; }; \
$(PYTHON_EXE) scripts/views/gds_pins.py $(1)/$(DESIGN_TOP).gds $(1)/$(DESIGN_TOP).lef $(VIEW_LAYER_MAP)
endef

# Time the block at up to three corners side by side, one thread each
VIEW_JOBS = $(shell echo $$(( $(THREADS) < 3 ? $(THREADS) : 3 )))
views-check-timing:
	@$(MAKE) --no-print-directory -j$(VIEW_JOBS) $(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECK)/block_$(corner).txt)
	@failed=0; \
	for corner in $(VIEW_CORNERS); do \
	  ( $(call view_timing,$$corner,$(VIEW_DIR),$(VIEW_CHECK)) ) || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0

views-check-gds:
	@$(call view_gds,$(VIEW_DIR))

# Both read-backs, reporting each before the verdict
views-check: views
	@failed=0; \
	$(MAKE) --no-print-directory views-check-timing || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory views-check-gds || failed=$$((failed + 1)); \
	if [ $$failed -eq 0 ]; then echo "views-check: PASS"; else echo "views-check: FAIL, $$failed of 2 read-backs failed"; fi; \
	test $$failed -eq 0

# Each read-back on a damaged copy of one view, as tests/cases/views/cases.txt lists them
VIEW_CASES := tests/cases/views
views-check-cases: views $(VIEW_CHECK)/block_slow.txt
	@grep -v "^#" $(VIEW_CASES)/cases.txt | while IFS="|" read -r name damage view check expected; do \
	  name=$$(echo $$name); damage=$(VIEW_CASES)/$$(echo $$damage); view=$$(echo $$view); check=$$(echo $$check); \
	  expected=$$(echo "$$expected" | sed 's/^ *//; s/ *$$//'); \
	  work=$(VIEW_CHECK)/case_$$name; \
	  rm -rf $$work && mkdir -p $$work; \
	  for file in $(abspath $(VIEW_DIR))/*; do ln -s $$file $$work/; done; \
	  rm -f $$work/$$view; \
	  echo "views case $$name: $$damage on $$view"; \
	  case $$damage in \
	    *.sed) sed -f $$damage $(VIEW_DIR)/$$view > $$work/$$view ;; \
	    *.tcl) tclsh $$damage $(VIEW_DIR)/$$view $$work/$$view ;; \
	    *.py) $(PYTHON_EXE) $$damage $(VIEW_DIR)/$$view $$work/$$view $(VIEW_LAYER_MAP) ;; \
	    *) false ;; \
	  esac || { echo "views case $$name: FAIL, the damage did not apply"; exit 1; }; \
	  if cmp -s $(VIEW_DIR)/$$view $$work/$$view; then echo "views case $$name: FAIL, the damage changed nothing"; exit 1; fi; \
	  if [ $$check = timing ]; then \
	    ( $(call view_timing,slow,$$work,$$work) ) > $$work/check.log 2>&1; \
	  else \
	    ( $(call view_gds,$$work) ) > $$work/check.log 2>&1; \
	  fi; \
	  status=$$?; \
	  if [ $$status -eq 0 ]; then \
	    cat $$work/check.log; echo "views case $$name: FAIL, the $$check read-back passed a bad view"; exit 1; \
	  elif grep -qE "$$expected" $$work/check.log && grep -q "views: FAIL" $$work/check.log; then \
	    grep -E "$$expected" $$work/check.log | head -1; echo "views case $$name: caught"; \
	  else \
	    tail -5 $$work/check.log; echo "views case $$name: FAIL, the $$check read-back failed without the expected line"; exit 1; \
	  fi; \
	done
