# DEF of a saved stage

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(VCU_STAGE_ODB) $::env(VCU_STAGE_SDC)
write_def $::env(VCU_DEF)
