# Pin contract and drop-in check of the LEF abstract

# The contract is generated from release 1.0's released LEF abstract and committed. The grade places
# its pins from it, and every LEF that must be a drop-in part is compared with it.
PIN_CONTRACT := flow/1200mhz/pin_contract.txt
PIN_CONTRACT_LEF := build/flow/views/$(DESIGN_TOP).lef
PIN_CONTRACT_WORK = $(BUILD)/pin_contract

.PHONY: pin-contract pin-contract-check pin-contract-check-case

pin-contract:
	@python3 scripts/views/pin_contract.py --macro $(DESIGN_TOP) $(PIN_CONTRACT_LEF) $(PIN_CONTRACT)

pin-contract-check:
	@python3 scripts/views/pin_contract.py --macro $(DESIGN_TOP) --check $(PIN_CONTRACT_LEF) $(PIN_CONTRACT)

# A copy of the contract with one pin moved, which the check must refuse
pin-contract-check-case:
	@mkdir -p $(PIN_CONTRACT_WORK)
	@echo "pin-contract case: dropin_contract_pin_moved.sed on $(PIN_CONTRACT)"
	@sed -f tests/cases/views/dropin_contract_pin_moved.sed $(PIN_CONTRACT) > $(PIN_CONTRACT_WORK)/pin_moved.txt
	@if cmp -s $(PIN_CONTRACT) $(PIN_CONTRACT_WORK)/pin_moved.txt; then \
	  echo "pin-contract case: FAIL, the damage changed nothing"; exit 1; \
	fi
	@if python3 scripts/views/pin_contract.py --macro $(DESIGN_TOP) --check $(PIN_CONTRACT_LEF) \
	    $(PIN_CONTRACT_WORK)/pin_moved.txt > $(PIN_CONTRACT_WORK)/pin_moved.log 2>&1; then \
	  tail -5 $(PIN_CONTRACT_WORK)/pin_moved.log; echo "pin-contract case: FAIL, the check passed a changed contract"; exit 1; \
	elif grep -qxF "pin-contract: -  port M5 91.681 162.456 91.705 162.54" $(PIN_CONTRACT_WORK)/pin_moved.log && \
	     grep -q "^pin-contract: FAIL" $(PIN_CONTRACT_WORK)/pin_moved.log; then \
	  grep -vE "^pin-contract: (reading|macro|comparing)" $(PIN_CONTRACT_WORK)/pin_moved.log; echo "pin-contract case: caught"; \
	else \
	  tail -5 $(PIN_CONTRACT_WORK)/pin_moved.log; echo "pin-contract case: FAIL, the check failed without the expected line"; exit 1; \
	fi

# Release 1.0's LEF and the LEF of the build at hand, each against the contract
DROPIN_CONTRACT ?= $(PIN_CONTRACT)
DROPIN_LEF ?= $(BUILD)/views/$(DESIGN_TOP).lef
DROPIN_REFERENCE ?= build/flow/views/$(DESIGN_TOP).lef
DROPIN_LEFS = $(DROPIN_REFERENCE) $(filter-out $(DROPIN_REFERENCE),$(DROPIN_LEF))
DROPIN_WORK = $(BUILD)/views_dropin

.PHONY: views-dropin views-dropin-case

views-dropin:
	@python3 scripts/views/lef_dropin.py --macro $(DESIGN_TOP) $(DROPIN_CONTRACT) $(DROPIN_LEFS)

# Damaged copies and the line that each must print, or PASS for a damage that the comparison
# ignores. A case named contract_* damages a copy of the contract, which is compared with both
# LEFs, and any other case a copy of the build's LEF, which is compared with the contract.
DROPIN_CASES := pin_moved supply_moved obstruction_changed contract_pin_moved contract_unparsed
dropin_expect_pin_moved := pin link_credit port: contract 'M5 RECT 91.68 162.456 91.704 162.54', LEF 'M5 RECT 91.681 162.456 91.705 162.54'
dropin_expect_supply_moved := pin VSS port: contract 'M9 RECT 6.7 42 8 58', LEF 'M9 RECT 6.701 42 8.001 58'
dropin_expect_obstruction_changed := PASS
dropin_expect_contract_pin_moved := pin link_credit port: contract 'M5 RECT 91.681 162.456 91.705 162.54', LEF 'M5 RECT 91.68 162.456 91.704 162.54'
dropin_expect_contract_unparsed := FAIL, cannot parse 'port M5 91.68 162.456 91.704'

dropin_damaged = $(if $(filter contract_%,$(1)),$(DROPIN_CONTRACT),$(DROPIN_LEF))
dropin_suffix = $(if $(filter contract_%,$(1)),txt,lef)
dropin_inputs = $(if $(filter contract_%,$(1)),$(DROPIN_WORK)/$(1).txt $(DROPIN_LEFS),$(DROPIN_CONTRACT) $(DROPIN_WORK)/$(1).lef)

DROPIN_CASE_TARGETS := $(addprefix views-dropin-case-,$(DROPIN_CASES))
.PHONY: $(DROPIN_CASE_TARGETS)

views-dropin-case: $(DROPIN_CASE_TARGETS)

$(DROPIN_CASE_TARGETS): views-dropin-case-%:
	@mkdir -p $(DROPIN_WORK)
	@echo "views-dropin case $*: dropin_$*.sed on $(call dropin_damaged,$*)"
	@sed -f tests/cases/views/dropin_$*.sed $(call dropin_damaged,$*) > $(DROPIN_WORK)/$*.$(call dropin_suffix,$*) || \
	  { echo "views-dropin case $*: FAIL, the damage did not apply"; exit 1; }
	@if cmp -s $(call dropin_damaged,$*) $(DROPIN_WORK)/$*.$(call dropin_suffix,$*); then \
	  echo "views-dropin case $*: FAIL, the damage changed nothing"; exit 1; \
	fi
	@python3 scripts/views/lef_dropin.py --macro $(DESIGN_TOP) $(call dropin_inputs,$*) > $(DROPIN_WORK)/$*.log 2>&1; \
	status=$$?; \
	expected="$(dropin_expect_$*)"; \
	if [ "$$expected" = PASS ]; then \
	  if [ $$status -eq 0 ] && grep -q "^views: PASS" $(DROPIN_WORK)/$*.log; then \
	    grep "^views: PASS" $(DROPIN_WORK)/$*.log; echo "views-dropin case $*: passed"; \
	  else \
	    tail -5 $(DROPIN_WORK)/$*.log; echo "views-dropin case $*: FAIL, the comparison failed an ignored change"; exit 1; \
	  fi; \
	elif [ $$status -eq 0 ]; then \
	  tail -5 $(DROPIN_WORK)/$*.log; echo "views-dropin case $*: FAIL, the comparison passed a damaged input"; exit 1; \
	elif grep -qF "views: $$expected" $(DROPIN_WORK)/$*.log && grep -q "^views: FAIL" $(DROPIN_WORK)/$*.log; then \
	  grep -F "views: $$expected" $(DROPIN_WORK)/$*.log; \
	  grep -E "^views: .*: [0-9]+ differences? from the contract$$" $(DROPIN_WORK)/$*.log; \
	  grep -E "^views: FAIL" $(DROPIN_WORK)/$*.log | grep -vF "views: $$expected"; \
	  echo "views-dropin case $*: caught"; \
	else \
	  tail -5 $(DROPIN_WORK)/$*.log; echo "views-dropin case $*: FAIL, the comparison failed without the expected line"; exit 1; \
	fi
