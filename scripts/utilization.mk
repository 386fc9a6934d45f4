# Final placed utilization

UTIL_DEF ?= $(BUILD)/6_final.def
UTIL_MAX ?= 56.5
UTIL_CASE_WORK = $(BUILD)/utilization_case

.PHONY: utilization utilization-case

# Run the measurement: $(1) DEF, $(2) log
define utilization_run
VCU_DEF=$(1) VCU_UTIL_MAX=$(UTIL_MAX) $(OPENROAD_VIEW_EXE) -exit -no_splash scripts/utilization.tcl > $(2) 2>&1
endef

utilization:
	@mkdir -p $(BUILD)
	@$(call utilization_run,$(UTIL_DEF),$(BUILD)/utilization.log); \
	status=$$?; \
	grep "^utilization:" $(BUILD)/utilization.log; \
	if [ $$status -ne 0 ] || ! grep -q "^utilization: PASS" $(BUILD)/utilization.log; then \
	  grep -q "^utilization: FAIL" $(BUILD)/utilization.log || \
	    { tail -3 $(BUILD)/utilization.log; echo "utilization: FAIL, the session ended with $$status"; }; \
	  exit 1; \
	fi

# The fill's DECAPx2 cells become buffers of the same footprint, as spare cells and repair buffers
# would take those gaps, and the limit stays as it is. The copy is removed after the run because it
# is as large as the DEF.
utilization-case:
	@rm -rf $(UTIL_CASE_WORK) && mkdir -p $(UTIL_CASE_WORK)
	@echo "utilization case: utilization_fill_taken.sed on $(UTIL_DEF)"
	@test -r $(UTIL_DEF) || { echo "utilization case: FAIL, no DEF $(UTIL_DEF)"; exit 1; }
	@sed -f tests/cases/utilization_fill_taken.sed $(UTIL_DEF) > $(UTIL_CASE_WORK)/6_final.def
	@if cmp -s $(UTIL_DEF) $(UTIL_CASE_WORK)/6_final.def; then \
	  rm -f $(UTIL_CASE_WORK)/6_final.def; echo "utilization case: FAIL, the damage changed nothing"; exit 1; \
	fi
	@$(call utilization_run,$(UTIL_CASE_WORK)/6_final.def,$(UTIL_CASE_WORK)/utilization.log); \
	status=$$?; \
	rm -f $(UTIL_CASE_WORK)/6_final.def; \
	if [ $$status -eq 0 ]; then \
	  grep "^utilization:" $(UTIL_CASE_WORK)/utilization.log; echo "utilization case: FAIL, the check passed a full core"; exit 1; \
	elif grep -qE "^utilization: FAIL, [0-9.]+% of core, above $(UTIL_MAX)%$$" $(UTIL_CASE_WORK)/utilization.log; then \
	  grep -E "^utilization: (cells|FAIL)" $(UTIL_CASE_WORK)/utilization.log; echo "utilization case: caught"; \
	else \
	  tail -5 $(UTIL_CASE_WORK)/utilization.log; echo "utilization case: FAIL, the check failed without the expected line"; exit 1; \
	fi
