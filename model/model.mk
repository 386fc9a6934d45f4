# Protocol models

RUMUR ?= rumur
MODEL_CC ?= cc -O2 -mcx16
MODEL_OUT := build/model
MODEL_LIMIT := 300

MODEL_SOURCES := model/vcu_messages.m model/vcu_trk_pipeline.m \
  $(MODEL_OUT)/vcu_trk_pipeline_one_lane.m

# each variant clears one rule and must give a counterexample
MODEL_BROKEN := \
  vcu_messages:ALLOC_CHECK \
  vcu_messages:CLEAR_AFTER_DRAIN \
  vcu_trk_pipeline:RACE_PRIORITY \
  vcu_trk_pipeline:REPLACE_IN_FLIGHT \
  vcu_trk_pipeline:WALK_RESTART \
  vcu_trk_pipeline:SLOT_RESERVATION

.PHONY: model

model:
	@mkdir -p $(MODEL_OUT)

	@# derive one tracker lane of two records
	@sed -e 's/^  LANES: 2;/  LANES: 1;/' -e 's/^  DEPTH: 1;/  DEPTH: 2;/' \
	  model/vcu_trk_pipeline.m > $(MODEL_OUT)/vcu_trk_pipeline_one_lane.m
	@grep -q '^  LANES: 1;' $(MODEL_OUT)/vcu_trk_pipeline_one_lane.m
	@grep -q '^  DEPTH: 2;' $(MODEL_OUT)/vcu_trk_pipeline_one_lane.m

	@set -e; for source in $(MODEL_SOURCES); do \
	  name=`basename $$source .m`; \
	  echo "model: checking $$name"; \
	  $(RUMUR) --quiet --threads 1 --output $(MODEL_OUT)/$$name.c $$source; \
	  $(MODEL_CC) -o $(MODEL_OUT)/$$name $(MODEL_OUT)/$$name.c -lpthread; \
	  status=0; \
	  timeout $(MODEL_LIMIT) $(MODEL_OUT)/$$name > $(MODEL_OUT)/$$name.log 2>&1 || status=$$?; \
	  if [ $$status -eq 124 ]; then \
	    echo "model: $$name did not finish in $(MODEL_LIMIT) s"; exit 1; \
	  fi; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_OUT)/$$name.log; then \
	    echo "model: $$name FAILED, trace in $(MODEL_OUT)/$$name.log"; exit 1; \
	  fi; \
	  echo "model: $$name passed, `grep 'states,' $(MODEL_OUT)/$$name.log | sed 's/^[[:space:]]*//'`"; \
	done

	@set -e; for variant in $(MODEL_BROKEN); do \
	  name=$${variant%%:*}; \
	  rule=$${variant##*:}; \
	  out=$(MODEL_OUT)/$${name}_no_$$rule; \
	  echo "model: checking $$name without $$rule, expecting a counterexample"; \
	  sed "s/^  $$rule: true;/  $$rule: false;/" model/$$name.m > $$out.m; \
	  grep -q "^  $$rule: false;" $$out.m || { echo "model: $$rule not found in $$name"; exit 1; }; \
	  $(RUMUR) --quiet --threads 1 --output $$out.c $$out.m; \
	  $(MODEL_CC) -o $$out $$out.c -lpthread; \
	  status=0; \
	  timeout $(MODEL_LIMIT) $$out > $$out.log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ] || [ $$status -eq 124 ] || ! grep -q "error trace" $$out.log; then \
	    echo "model: $$name without $$rule found no counterexample"; exit 1; \
	  fi; \
	  echo "model: $$name without $$rule fails as expected, `grep -A2 'error trace for' $$out.log | tail -n 1 | sed 's/^[[:space:]]*//'`"; \
	done
	@echo "model: all models passed"
