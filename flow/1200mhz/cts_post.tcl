# Clock tree completion and repair, 1.2 GHz speed grade

# Try threshold-voltage swaps on the failing paths before the stock repair sizes cells up and
# buffers, since a swap keeps the footprint and the utilization is held to 56.5%
rename repair_timing_helper vcu_repair_timing_stock
proc repair_timing_helper {args} {
  repair_timing -setup -sequence vt_swap -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
  # Write the swapped design as DEF for the SLVT trace, since 4_cts is saved only after the repair
  write_def $::env(RESULTS_DIR)/4_1_vt_swap_pass.def
  vcu_repair_timing_stock {*}$args
}
source [file join [file dirname [info script]] .. cts_post.tcl]

