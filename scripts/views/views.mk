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

.PHONY: views-check views-check-timing views-check-gds views-check-cases views-check-cases-run views-lef-compare

# The functional models are named by corner alone (bolide_vcu_slow.lib) and the shift models by mode
# and corner (bolide_vcu_shift_slow.lib), and their tables and logs follow the same names.
VIEW_MODELS := func shift
view_sdc = $(if $(filter shift,$(1)),$(SDC_DIR)/views_shift.sdc,$(SDC_DIR)/views.sdc)
view_key = $(if $(filter shift,$(2)),shift_)$(1)
view_label = $(1)$(if $(filter shift,$(2)), shift)

# Block timing at one corner
# $(1): corner, $(2): model
define block_timing
@mkdir -p $(VIEW_CHECK)
@VCU_SIDE=block VCU_CORNER="$(call view_label,$(1),$(2))" VCU_SDC=$(call view_sdc,$(2)) VCU_TABLE=$@.new \
  VCU_TECH_LEFS="$(VIEW_BLOCK_LEFS)" VCU_LIBS="$(call view_libs,$(1))" VCU_DEF=$(BUILD)/6_final.def \
  VCU_SPEF=$(VIEW_RESULTS)/6_final.spef $(OPENROAD_VIEW_EXE) -exit -no_splash scripts/views/port_timing.tcl \
  > $(basename $@).log 2>&1 || { grep "^views:" $(basename $@).log; tail -5 $(basename $@).log; exit 1; }
@grep "^views:" $(basename $@).log
@mv $@.new $@
endef

VIEW_BLOCK_INPUTS := $(BUILD)/6_final.def $(VIEW_RESULTS)/6_final.spef $(SDC_DIR)/bolide_vcu.sdc \
  scripts/views/port_timing.tcl
$(VIEW_CHECK)/block_shift_%.txt: $(VIEW_BLOCK_INPUTS) $(SDC_DIR)/views_shift.sdc
	$(call block_timing,$*,shift)

$(VIEW_CHECK)/block_%.txt: $(VIEW_BLOCK_INPUTS) $(SDC_DIR)/views.sdc
	$(call block_timing,$*,func)

# Model timing at one corner against the block's
# $(1): corner, $(2): views folder, $(3): work folder, $(4): model (func or shift)
define view_timing
mkdir -p $(3) && \
VCU_SIDE=model VCU_CORNER="$(call view_label,$(1),$(4))" VCU_SDC=$(call view_sdc,$(4)) \
  VCU_TABLE=$(3)/model_$(call view_key,$(1),$(4)).txt VCU_TECH_LEFS="$(VIEW_TECH_LEF)" \
  VCU_VIEW_LEF=$(2)/$(DESIGN_TOP).lef VCU_VIEW_LIB=$(2)/$(DESIGN_TOP)_$(call view_key,$(1),$(4)).lib \
  $(OPENROAD_VIEW_EXE) -exit -no_splash scripts/views/port_timing.tcl > $(3)/model_$(call view_key,$(1),$(4)).log 2>&1; \
status=$$?; grep "^views:" $(3)/model_$(call view_key,$(1),$(4)).log; \
if [ $$status -ne 0 ]; then tail -3 $(3)/model_$(call view_key,$(1),$(4)).log; \
  echo "views: FAIL, $(call view_label,$(1),$(4)) model session ended with $$status"; false; \
else tclsh scripts/views/compare_timing.tcl "$(call view_label,$(1),$(4))" $(VIEW_CHECK)/block_$(call view_key,$(1),$(4)).txt \
  $(3)/model_$(call view_key,$(1),$(4)).txt $(VIEW_OPTIMISM) $(VIEW_PESSIMISM); fi
endef

# GDS outline and pins against the LEF
# $(1): views folder
define view_gds
test -n "$(PYTHON_EXE)" || { echo "views: FAIL, PYTHON_EXE is not set"; false; }; \
$(PYTHON_EXE) scripts/views/gds_pins.py $(1)/$(DESIGN_TOP).gds $(1)/$(DESIGN_TOP).lef $(VIEW_LAYER_MAP)
endef

# Time the block in both modes at up to three corners side by side, one thread each
VIEW_JOBS = $(shell echo $$(( $(THREADS) < 3 ? $(THREADS) : 3 )))
views-check-timing:
	@$(MAKE) --no-print-directory -j$(VIEW_JOBS) $(foreach model,$(VIEW_MODELS),$(foreach corner,$(VIEW_CORNERS),\
	  $(VIEW_CHECK)/block_$(call view_key,$(corner),$(model)).txt))
	@failed=0; \
	for corner in $(VIEW_CORNERS); do \
	  ( $(call view_timing,$$corner,$(VIEW_DIR),$(VIEW_CHECK),func) ) || failed=$$((failed + 1)); \
	done; \
	for corner in $(VIEW_CORNERS); do \
	  ( $(call view_timing,$$corner,$(VIEW_DIR),$(VIEW_CHECK),shift) ) || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -ne 0 ]; then echo "views: FAIL, $$failed of $(words $(foreach model,$(VIEW_MODELS),$(VIEW_CORNERS))) models differ from the block"; fi; \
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

# LEF against a reference, since a later release of the same outline and pins must keep the abstract
# $(1): reference LEF, $(2): LEF
VIEW_LEF_REFERENCE ?=
define view_lef_compare
if [ -z "$(1)" ]; then echo "views: FAIL, VIEW_LEF_REFERENCE is not set"; false; \
else tclsh scripts/views/lef_compare.tcl $(1) $(2); fi
endef

views-lef-compare:
	@$(call view_lef_compare,$(VIEW_LEF_REFERENCE),$(VIEW_DIR)/$(DESIGN_TOP).lef)

# Each read-back on a damaged copy of one view, as tests/cases/views/cases.txt lists them. A damage
# script may take one argument after its name. A timing case runs at the corner of the model that it
# damages, or at the slow one, and the LEF comparison takes the undamaged LEF as reference.
# The shift-mode cases damage the typical model, which passes undamaged, so that only the damage can
# fail them. A build whose views are written by do-views alone, such as an ECO's, runs the cases with
# views-check-cases-run.
VIEW_CASES := tests/cases/views
views-check-cases: views
	@$(MAKE) --no-print-directory views-check-cases-run

views-check-cases-run: $(VIEW_CHECK)/block_slow.txt $(VIEW_CHECK)/block_shift_typical.txt
	@grep -v "^#" $(VIEW_CASES)/cases.txt | while IFS="|" read -r name damage view check expected; do \
	  name=$$(echo $$name); view=$$(echo $$view); check=$$(echo $$check); \
	  corner=$$(echo $$view | sed -n 's/.*_\(slow\|typical\|fast\)\.lib$$/\1/p'); corner=$${corner:-slow}; \
	  set -f; set -- $$damage; set +f; script=$(VIEW_CASES)/$$1; shift; argument="$$*"; \
	  expected=$$(echo "$$expected" | sed 's/^ *//; s/ *$$//'); \
	  work=$(VIEW_CHECK)/case_$$name; \
	  rm -rf $$work && mkdir -p $$work; \
	  for file in $(abspath $(VIEW_DIR))/*; do ln -s $$file $$work/; done; \
	  rm -f $$work/$$view; \
	  echo "views case $$name: $${script##*/}$${argument:+ $$argument} on $$view"; \
	  case $$script in \
	    *.sed) sed -f $$script $(VIEW_DIR)/$$view > $$work/$$view ;; \
	    *.tcl) tclsh $$script $(VIEW_DIR)/$$view $$work/$$view "$$argument" ;; \
	    *.py) $(PYTHON_EXE) $$script $(VIEW_DIR)/$$view $$work/$$view $(VIEW_LAYER_MAP) ;; \
	    *) false ;; \
	  esac || { echo "views case $$name: FAIL, the damage did not apply"; exit 1; }; \
	  if cmp -s $(VIEW_DIR)/$$view $$work/$$view; then echo "views case $$name: FAIL, the damage changed nothing"; exit 1; fi; \
	  case $$check in \
	    timing) ( $(call view_timing,$$corner,$$work,$$work,func) ) > $$work/check.log 2>&1 ;; \
	    shift-timing) ( $(call view_timing,$$corner,$$work,$$work,shift) ) > $$work/check.log 2>&1 ;; \
	    gds) ( $(call view_gds,$$work) ) > $$work/check.log 2>&1 ;; \
	    lef-compare) ( $(call view_lef_compare,$(VIEW_DIR)/$(DESIGN_TOP).lef,$$work/$(DESIGN_TOP).lef) ) > $$work/check.log 2>&1 ;; \
	    *) echo "views: FAIL, no read-back named $$check" > $$work/check.log; false ;; \
	  esac; \
	  status=$$?; \
	  if [ $$status -eq 0 ]; then \
	    cat $$work/check.log; echo "views case $$name: FAIL, the $$check read-back passed a bad view"; exit 1; \
	  elif grep -qE "$$expected" $$work/check.log && grep -q "views: FAIL" $$work/check.log; then \
	    grep -E "$$expected" $$work/check.log | head -1; echo "views case $$name: caught"; \
	  else \
	    tail -5 $$work/check.log; echo "views case $$name: FAIL, the $$check read-back failed without the expected line"; exit 1; \
	  fi; \
	done
