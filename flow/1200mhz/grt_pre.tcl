# Area recovery before global routing

# Size down cells on paths with slack, which pays for the spare cells and the repair's buffers. A
# margin of 5 ps recovered 100 um2 and left +7.2 ps after global routing; a margin of 40 ps, above
# the worst slack after the clock tree, recovered almost nothing. This runs in the routing stage's
# own session, since in the clock tree stage's session, after its repair, the same command changed
# nothing.
estimate_parasitics -placement
repair_timing -recover_power 50 -setup_margin 5
# Write the recovered design as DEF for the SLVT trace, since 5_1_grt is saved only after the repair
write_def $::env(RESULTS_DIR)/5_1_power_recovery.def
detailed_placement
check_placement -verbose
