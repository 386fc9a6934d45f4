# Spare cell listing

SPARES_DEF ?= $(BUILD)/6_final.def
SPARES_CASE_DEF ?= build/flow/6_final.def

.PHONY: spares-list spares-list-case

spares-list:
	VCU_DEF=$(SPARES_DEF) VCU_PLATFORM=$(PLATFORM_DIR) $(OPENROAD_VIEW_EXE) -exit -no_splash scripts/spares/list_spares.tcl \
	  2>&1 | tee $(BUILD)/spares_list.log | grep -E "^spares"; test $${PIPESTATUS[0]} -eq 0

# Release 1.0's layout has no spares, so the listing must fail on it
spares-list-case:
	@mkdir -p $(BUILD)
	@if VCU_DEF=$(SPARES_CASE_DEF) VCU_PLATFORM=$(PLATFORM_DIR) $(OPENROAD_VIEW_EXE) -exit -no_splash \
	    scripts/spares/list_spares.tcl > $(BUILD)/spares_case.log 2>&1; then \
	  echo "spare listing passed a layout without spares"; exit 1; \
	elif grep -q "spares: FAIL no spare cells" $(BUILD)/spares_case.log; then \
	  echo "spare listing caught the layout without spares"; \
	else \
	  tail -5 $(BUILD)/spares_case.log; exit 1; \
	fi
