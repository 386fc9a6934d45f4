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

# The router and its flow read OpenROAD's commands
ORFS_TOOL_VARS = OPENROAD_EXE=$(PNR_EXE)

# Equivalence of a netlist with the RTL, scan held off
# $(1): work folder, $(2): netlist, $(3): synthesis stages
define equiv_check
tools/equiv.sh $(1) $(2) $(3) $(DESIGN_TOP) "$(EQUIV_LIBS)" $(RTL_FILES)
endef
