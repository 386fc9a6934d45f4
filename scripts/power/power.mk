# Leakage and power at each corner

POWER_CORNERS := SS TT FF
POWER_DEF ?= $(BUILD)/6_final.def
POWER_SDC ?= $(SDC_DIR)/func.sdc
POWER_SPEF ?= $(RESULTS)/6_final.spef
POWER_OUT = $(BUILD)/reports/corner_power

.PHONY: corner-power corner-power-case

# Run one corner: $(1) corner, $(2) SPEF, $(3) log
define corner_power_run
VCU_PLATFORM=$(PLATFORM_DIR) VCU_DEF=$(POWER_DEF) VCU_SDC=$(POWER_SDC) VCU_SPEF=$(2) VCU_CORNER=$(1) \
  $(OPENROAD_VIEW_EXE) -exit -no_splash scripts/power/corner_power.tcl > $(3) 2>&1
endef

corner-power:
	@mkdir -p $(POWER_OUT)
	@for corner in $(POWER_CORNERS); do \
	  $(call corner_power_run,$$corner,$(POWER_SPEF),$(POWER_OUT)/$$corner.log); \
	  status=$$?; grep "^power:" $(POWER_OUT)/$$corner.log | tail -1; \
	  if [ $$status -ne 0 ] || ! grep -q "^power: $$corner leakage" $(POWER_OUT)/$$corner.log; then \
	    tail -3 $(POWER_OUT)/$$corner.log; echo "power: FAIL at $$corner, the session ended with $$status"; exit 1; \
	  fi; \
	done

# A missing parasitics file must stop the report rather than give power without wires
corner-power-case:
	@mkdir -p $(POWER_OUT)
	@if $(call corner_power_run,TT,$(POWER_OUT)/no_such.spef,$(POWER_OUT)/case.log); then \
	  echo "power case: passed without parasitics"; exit 1; \
	elif grep -q "^power: FAIL, no file" $(POWER_OUT)/case.log; then \
	  echo "power case: caught ($$(grep -m1 '^power: FAIL' $(POWER_OUT)/case.log))"; \
	else \
	  tail -3 $(POWER_OUT)/case.log; echo "power case: failed without the expected line"; exit 1; \
	fi
