# Release 2.2's hand changes

GECO_HAND_CHANGES := $(sort $(wildcard tests/cases/bench/release_2_2/hand_*.patch))

.PHONY: grade-eco-hand-changes

# Each change of the release 2.2 RTL on a copy of its sources, which the bench must fail at the grade's period
grade-eco-hand-changes: grade-eco-src
	@$(MAKE) --no-print-directory bench-hand-changes HAND_SRC=$(GECO_SRC) HAND_CHANGES='$(GECO_HAND_CHANGES)' \
	  HAND_PERIODS=0.833
