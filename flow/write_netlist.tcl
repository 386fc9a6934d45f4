# Netlist of a saved stage

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(VCU_STAGE_ODB) $::env(VCU_STAGE_SDC)

# Leave the taps out, which have no function
write_verilog -remove_cells [get_lib_cells TAPCELL_ASAP7_75t_*] $::env(VCU_VERILOG)
