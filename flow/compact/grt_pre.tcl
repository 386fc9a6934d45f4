# Area recovery before global routing
#
# Size down cells on paths with slack, in the routing stage's own session, as the 1.2 GHz grade does
# (there, the same command after the clock tree stage's repair changed nothing). Release 3.0 meets
# its 1.0 ns clock with far more slack than the grade, so it keeps a margin of 50 ps, and the
# recovered area keeps its placement within the planned utilization.
estimate_parasitics -placement
repair_timing -recover_power 50 -setup_margin 50
# Write the recovered design as DEF for the SLVT trace, since 5_1_grt is saved only after the repair
write_def $::env(RESULTS_DIR)/5_1_power_recovery.def
detailed_placement
check_placement -verbose
