# Timing summary of a saved stage

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(VCU_STAGE_ODB) $::env(VCU_STAGE_SDC)
estimate_parasitics -$::env(VCU_PARASITICS)
set out $::env(VCU_REPORT)

# Worst and total slack at both corners, then the worst setup paths at the slow one
report_worst_slack -max -digits 1 > $out.wns
report_tns -digits 1 > $out.tns
report_worst_slack -min -digits 1 > $out.hold
report_checks -path_delay max -sort_by_slack -group_path_count 100 -endpoint_path_count 1 -format end -corner slow > $out.setup_ends
report_checks -path_delay max -sort_by_slack -group_path_count 10 -fields {fanout cap slew} -digits 1 -corner slow > $out.setup_paths
report_checks -path_delay min -sort_by_slack -group_path_count 20 -format end -corner fast > $out.hold_ends
if {[info exists ::env(VCU_CLASS_PATHS)]} {
  report_checks -path_delay max -sort_by_slack -group_path_count $::env(VCU_CLASS_PATHS) -endpoint_path_count 1 \
    -corner slow > $out.class_paths
}
report_design_area > $out.area
report_cell_usage -verbose > $out.cells
