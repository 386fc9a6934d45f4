# ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc

# Edits go here; each is followed by incremental routing of the nets that it touched
set edits [glob -nocomplain [file join [file dirname [info script]] eco *.tcl]]
foreach edit [lsort $edits] {
  puts "ECO: $edit"
  source $edit
}
puts "ECO: [llength $edits] edits"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
