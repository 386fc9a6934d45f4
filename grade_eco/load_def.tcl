# Read the routed ECO's DEF into a database for the flow's final report

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(VCU_ECO_DEF)
write_db $::env(VCU_ECO_ODB)
