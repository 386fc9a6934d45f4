# Drop-in check of the LEF abstract

DROPIN_LEF ?= $(BUILD)/views/$(DESIGN_TOP).lef
DROPIN_REFERENCE ?= build/flow/views/$(DESIGN_TOP).lef
DROPIN_WORK = $(BUILD)/views_dropin

.PHONY: views-dropin views-dropin-case

views-dropin:
	@python3 scripts/views/lef_dropin.py --macro $(DESIGN_TOP) $(DROPIN_REFERENCE) $(DROPIN_LEF)

# Damaged copies of the LEF and the line that each must print, or PASS for a damage that the
# comparison ignores
DROPIN_CASES := pin_moved supply_moved obstruction_changed
dropin_expect_pin_moved := pin link_credit port: reference 'M5 RECT 91.68 162.456 91.704 162.54', LEF 'M5 RECT 91.681 162.456 91.705 162.54'
dropin_expect_supply_moved := pin VSS port: reference 'M9 RECT 6.7 42 8 58', LEF 'M9 RECT 6.701 42 8.001 58'
dropin_expect_obstruction_changed := PASS

DROPIN_CASE_TARGETS := $(addprefix views-dropin-case-,$(DROPIN_CASES))
.PHONY: $(DROPIN_CASE_TARGETS)

views-dropin-case: $(DROPIN_CASE_TARGETS)

$(DROPIN_CASE_TARGETS): views-dropin-case-%:
	@mkdir -p $(DROPIN_WORK)
	@echo "views-dropin case $*: dropin_$*.sed on $(DROPIN_LEF)"
	@sed -f tests/cases/views/dropin_$*.sed $(DROPIN_LEF) > $(DROPIN_WORK)/$*.lef || \
	  { echo "views-dropin case $*: FAIL, the damage did not apply"; exit 1; }
	@if cmp -s $(DROPIN_LEF) $(DROPIN_WORK)/$*.lef; then echo "views-dropin case $*: FAIL, the damage changed nothing"; exit 1; fi
	@python3 scripts/views/lef_dropin.py --macro $(DESIGN_TOP) $(DROPIN_REFERENCE) $(DROPIN_WORK)/$*.lef \
	  > $(DROPIN_WORK)/$*.log 2>&1; \
	status=$$?; \
	expected="$(dropin_expect_$*)"; \
	if [ "$$expected" = PASS ]; then \
	  if [ $$status -eq 0 ] && grep -q "^views: PASS" $(DROPIN_WORK)/$*.log; then \
	    grep "^views: PASS" $(DROPIN_WORK)/$*.log; echo "views-dropin case $*: passed"; \
	  else \
	    tail -5 $(DROPIN_WORK)/$*.log; echo "views-dropin case $*: FAIL, the comparison failed an ignored change"; exit 1; \
	  fi; \
	elif [ $$status -eq 0 ]; then \
	  tail -5 $(DROPIN_WORK)/$*.log; echo "views-dropin case $*: FAIL, the comparison passed a damaged LEF"; exit 1; \
	elif grep -qxF "views: $$expected" $(DROPIN_WORK)/$*.log && grep -q "^views: FAIL" $(DROPIN_WORK)/$*.log; then \
	  grep -xF "views: $$expected" $(DROPIN_WORK)/$*.log; grep "^views: FAIL" $(DROPIN_WORK)/$*.log; \
	  echo "views-dropin case $*: caught"; \
	else \
	  tail -5 $(DROPIN_WORK)/$*.log; echo "views-dropin case $*: FAIL, the comparison failed without the expected line"; exit 1; \
	fi
