# Tool calls of the release 1.1 ECO

# Registers whose next state differs between two netlists
# $(1): work folder, $(2): golden netlist, $(3): candidate netlist, $(4): libraries, $(5): list
define compare_registers
tools/compare_registers.sh $(1) $(2) $(3) $(DESIGN_TOP) "$(4)" $(5)
endef
