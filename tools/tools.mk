# Tool set-up

SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
EQUIV_EXE ?= eqcheck
SIM_EXE ?= poppy
OPENROAD_VIEW_EXE ?= openroad

# Synthesis
# $(1): netlist, $(2): stages folder, $(3): SDC
define synth_netlist
VCU_TOP=$(DESIGN_TOP) VCU_NETLIST=$(1) VCU_STAGES=$(2) VCU_SDC=$(3) \
VCU_THREADS=$(THREADS) VCU_LIBS="$(SYNTH_LIBS)" VCU_LEFS="$(SYNTH_LEFS)" \
VCU_DONT_USE="$(SYNTH_DONT_USE)" VCU_RTL="$(RTL_FILES)" \
$(SYNTH_EXE) tools/synth.tcl > $(basename $(1)).log 2>&1 || { tail -30 $(basename $(1)).log; exit 1; }
endef

# Reference for the equivalence checker, with the scan outputs taken off
# $(1): reference file
define equiv_reference
$(SYNTH_EXE) ref --top $(DESIGN_TOP) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
  --remove-port test_so --findings $(1).findings -o $(1) $(RTL_FILES)
endef

# The router and its flow read OpenROAD's commands
ORFS_TOOL_VARS = OPENROAD_EXE=$(PNR_EXE)
