# Layout pictures

.PHONY: ir-map ir-map-case unit-picture run-pictures

PICTURE_RUN := QT_QPA_PLATFORM=offscreen klayout -z -nc -rx
PICTURE_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
                  fakeram_256x64.lef fakeram7_128x64.lef)

# Drop map of a sign-off run's IR check, at the supply of sign-off's power corner
IR_SIGNOFF ?= build/signoff/bolide_vcu
IR_DEF ?= $(BUILD)/6_final.def
IR_RUN ?= $(IR_SIGNOFF)
IR_SUPPLY ?= 0.7
IR_BUMP_PITCH := $(shell sed -n 's/^export VCU_BUMP_PITCH = //p' flow/config.mk)
IR_MAP_DIR := $(BUILD)/views/ir_map
IR_MAP = $(PICTURE_RUN) -rd lefs="$(PICTURE_LEFS)" -rd config=$(SIGNOFF_CONFIG) -rd supply=$(IR_SUPPLY) \
         -rd bump_pitch=$(IR_BUMP_PITCH)

ir-map:
	mkdir -p $(IR_MAP_DIR)
	$(IR_MAP) -rd ir_folder=$(IR_SIGNOFF)/ir -rd layout_def=$(IR_DEF) -rd run_name="$(IR_RUN)" \
	  -rd out=$(IR_MAP_DIR) -r scripts/ir_map.py

# The map must draw the clean case and refuse a garbled line and a missing net
IR_CASES := tests/cases/pictures
IR_CASE_DIR := $(BUILD)/ir_map_case
IR_CASE = $(IR_MAP) -rd layout_def=$(IR_CASES)/ir_case.def -rd run_name=$(IR_CASES)/ir_$(1) \
          -rd ir_folder=$(IR_CASES)/ir_$(1) -rd out=$(IR_CASE_DIR)/$(1) -r scripts/ir_map.py > $(IR_CASE_DIR)/$(1).log 2>&1

ir-map-case:
	@mkdir -p $(IR_CASE_DIR)
	@if $(call IR_CASE,clean); then \
	  echo "ir-map-case: clean case drawn"; \
	else \
	  tail -5 $(IR_CASE_DIR)/clean.log; echo "ir-map-case: FAIL, the clean case was refused"; exit 1; \
	fi
	@for item in "garbled:unparsed line" "no_vss:no node voltages of VSS"; do \
	  name=$${item%%:*}; message=$${item#*:}; \
	  if $(call IR_CASE,$$name); then \
	    echo "ir-map-case: FAIL, the map passed $$name"; exit 1; \
	  elif grep -q "picture: FAIL, .*$$message" $(IR_CASE_DIR)/$$name.log; then \
	    echo "ir-map-case: $$name refused: $$(grep 'picture: FAIL' $(IR_CASE_DIR)/$$name.log)"; \
	  else \
	    tail -5 $(IR_CASE_DIR)/$$name.log; echo "ir-map-case: FAIL, $$name failed without '$$message'"; exit 1; \
	  fi; \
	done

# Routed layout with the standard cells coloured by unit, at README size and at full size
UNIT_DEF ?= $(BUILD)/6_final.def
UNIT_RUN ?= $(UNIT_DEF)
unit-picture:
	mkdir -p $(BUILD)
	$(PICTURE_RUN) -rd lefs="$(PICTURE_LEFS)" -rd layout_def=$(UNIT_DEF) -rd run_name="$(UNIT_RUN)" \
	  -rd small=$(abspath $(BUILD))/unit_picture_small.png -rd full=$(abspath $(BUILD))/unit_picture_full.png \
	  -r scripts/unit_picture.py

# Copies for runs/ and the README in 64 colours, labelled with the run that made them
# (make run-pictures RUN_NAME=NAME IR_SIGNOFF=FOLDER after that run)
RUN_NAME ?= $(notdir $(BUILD))
run-pictures:
	$(MAKE) --no-print-directory unit-picture UNIT_RUN="run $(RUN_NAME)"
	$(MAKE) --no-print-directory ir-map IR_RUN="run $(RUN_NAME)"
	convert $(BUILD)/unit_picture_small.png -colors 64 PNG8:runs/routed_units.png
	convert $(BUILD)/unit_picture_full.png -colors 64 PNG8:runs/routed_units_full.png
	for net in VDD VSS; do convert $(IR_MAP_DIR)/$$net.png -colors 64 PNG8:runs/ir_map_$$net.png; done
