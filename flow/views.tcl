# Hand-off views

# A session writes either one corner's timing model (VCU_VIEW_CORNER) or one mode's constraints
# (VCU_VIEW_MODE). Each corner runs alone with only its libraries read, so that no model takes
# another corner's delays.
source $::env(SCRIPTS_DIR)/load.tcl
set out $::env(VCU_VIEWS)
set name $::env(DESIGN_NAME)
file mkdir $out

# Read the routed block and its parasitics
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1

# Write one mode's constraints as sign-off reads them, port drivers included
if {[info exists ::env(VCU_VIEW_MODE)]} {
  set mode $::env(VCU_VIEW_MODE)
  read_sdc $::env(VCU_VIEWS_SDC)
  set_propagated_clock [all_clocks]
  set sdc $out/${name}_$mode.sdc
  write_sdc -no_timestamp $sdc

  # Drop the library names from the port drivers, which name the slow corner's and would fail a
  # session at another corner, and the repeats of a derate that each corner's macro view brings
  set file [open $sdc]
  set lines [split [read $file] \n]
  close $file
  set kept {}
  set seen {}
  foreach line $lines {
    if {[string match "set_driving_cell *" $line]} {
      regsub { -library \S+} $line {} line
    }
    if {[string match "set_timing_derate *" $line]} {
      if {[dict exists $seen $line]} continue
      dict set seen $line 1
    }
    lappend kept $line
  }
  set file [open $sdc w]
  puts -nonewline $file [join $kept \n]
  close $file
  puts "Views: $sdc"
} else {
  # Write the corner's timing model from the functional constraints less the port drivers
  set view_corner $::env(VCU_VIEW_CORNER)
  read_sdc $::env(VCU_VIEWS_SDC)
  set_propagated_clock [all_clocks]

  # Leave the clock source latency out of the model, so that only the block's own tree is counted
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -scene $view_corner -library_name ${name}_$view_corner $out/${name}_$view_corner.lib
  puts "Views: $out/${name}_$view_corner.lib"

  # Write the corner-free views once, from the slow session
  if {$view_corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$name.lef
    write_verilog -remove_cells [find_physical_only_masters] $out/$name.v
    file copy -force $::env(RESULTS_DIR)/6_final.spef $out/$name.spef
    file copy -force $::env(RESULTS_DIR)/6_final.gds $out/$name.gds
    puts "Views: LEF, netlist, SPEF and GDS in $out"
  }
}
