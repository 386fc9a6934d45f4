# Release 1.1: read-and-clear counters, as a functional ECO on release 1.0's routed database

ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_VARIANT := eco
ECO_SYNTH := $(ECO_BUILD)/synth
ECO_NETLIST := $(ECO_SYNTH)/$(DESIGN_TOP).v

# Sources of release 1.0 that the patches apply to
ECO_BASE_FILES := design.json $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(wildcard tb/*/*.sv) \
                  $(wildcard tb/netlist/*/*.sv)

.PHONY: eco-src eco-synth

# Copy release 1.0's RTL, testbench and design file, apply the patches, and point the copied design
# file at the copies
eco-src:
	@$(STAGE) $(ECO_STAMPS)/src.sha $(ECO_BASE_FILES) $(ECO_PATCHES) eco/eco.mk -- $(MAKE) --no-print-directory do-eco-src

do-eco-src:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  echo "Applying $$patch"; patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; \
	done
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  fix = lambda p: sys.argv[2] + "/" + p if p.startswith(("rtl/", "tb/")) else p; \
	  d["files"] = [fix(p) for p in d["files"]]; d["bench"]["files"] = [fix(p) for p in d["bench"]["files"]]; \
	  json.dump(d, open(sys.argv[1], "w"), indent=2)' $(ECO_SRC)/design.json $(ECO_SRC)

ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))' 2>/dev/null)

# Synthesis of the patched RTL in its own folder, with release 1.0's script and constraints
eco-synth: eco-src
	@$(STAGE) $(ECO_STAMPS)/synth.sha $(ECO_STAMPS)/src.sha tools/synth.tcl tools/tools.mk constraints/flow.sdc \
	  constraints/bolide_vcu.sdc -- $(MAKE) --no-print-directory do-eco-synth

# The synthesis call reads the design's sources from RTL_FILES, so a sub-make names the copies
do-eco-synth:
	mkdir -p $(ECO_SYNTH)
	$(MAKE) --no-print-directory eco-synth-run RTL_FILES="$(ECO_RTL_FILES)"

eco-synth-run:
	$(call synth_netlist,$(abspath $(ECO_NETLIST)),$(abspath $(ECO_SYNTH)/stages),constraints/flow.sdc)
