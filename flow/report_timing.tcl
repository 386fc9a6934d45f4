# Timing summary of a saved stage

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(VCU_STAGE_ODB) $::env(VCU_STAGE_SDC)
estimate_parasitics -placement
set out $::env(VCU_REPORT)

# Summarize the slow and fast corners, then list the worst setup paths at the slow one
set file [open $out.summary w]
foreach corner {slow fast} {
  puts $file "$corner setup_wns [sta::worst_slack_cmd max] setup_tns [sta::total_negative_slack_cmd max]"
}
close $file
report_wns -digits 1 > $out.wns
report_tns -digits 1 > $out.tns
report_worst_slack -min -digits 1 > $out.hold
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end -corner slow > $out.setup_ends
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 -corner slow > $out.setup_paths
report_checks -path_delay min -group_path_count 10 -format end -corner fast > $out.hold_ends
report_design_area > $out.area
report_cell_usage -verbose > $out.cells
