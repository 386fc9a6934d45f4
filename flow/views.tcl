# Hand-off views of one corner

# Each corner is written in a session of its own, with only its libraries read, so that no view
# takes another corner's delays.
source $::env(SCRIPTS_DIR)/load.tcl
set view_corner $::env(VCU_VIEW_CORNER)
set out $::env(VCU_VIEWS)
set name $::env(DESIGN_NAME)
file mkdir $out

# Read the routed block with the functional constraints less the port drivers
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(VCU_VIEWS_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# Leave the clock source latency out of the model, so that only the block's own tree is counted
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $view_corner $out/${name}_$view_corner.lib
puts "Views: $out/${name}_$view_corner.lib"

# Write the corner-free views once, from the slow session
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$name.lef
  write_verilog $out/$name.v
  write_sdc -no_timestamp $out/$name.sdc
  file copy -force $::env(RESULTS_DIR)/6_final.spef $out/$name.spef
  file copy -force $::env(RESULTS_DIR)/6_final.gds $out/$name.gds
  puts "Views: LEF, netlist, SDC, SPEF and GDS in $out"
}
