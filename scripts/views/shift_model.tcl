# Shift-mode timing model

# One corner a session, with only that corner's libraries read, as for the functional models
source $::env(SCRIPTS_DIR)/load.tcl
set out $::env(VCU_VIEWS)
set name $::env(DESIGN_NAME)
file mkdir $out

# Read the routed block and its parasitics
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1

# Name the corner after the libraries are read, since their script unsets a variable named corner
set view_corner $::env(VCU_VIEW_CORNER)

# Constrain in shift mode without port drivers
read_sdc $::env(VCU_VIEWS_SDC)
set_propagated_clock [all_clocks]

# Leave the clock source latency out, so that only the block's own tree is counted
set_clock_latency -source 0 [all_clocks]

# Apply the router's timer settings for these models, so that each input of a gate is timed by
# itself, as the read-back times the routed block
source $::env(VCU_VIEW_TIMER)

set model $out/${name}_shift_$view_corner.lib
write_timing_model -scene $view_corner -library_name ${name}_shift_$view_corner $model
puts "Views: $model"
