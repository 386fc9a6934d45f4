# Release 1.1: repair the new paths, leaving every start cell and net as it is

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(VCU_ECO_IN).odb $::env(VCU_ECO_IN).sdc
set block [ord::get_db_block]

# Nets and cells of the edit carry its prefix; nothing else may change
set edit_nets {}
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  if {[string match eco_* [$net getName]]} {
    lappend edit_nets [$net getName]
  } else {
    lappend held_nets $net
  }
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
set held_cells {}
foreach inst [$block getInsts] {
  if {![string match eco_* [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
foreach net $held_nets {
  $net setDoNotTouch 1
}
puts "ECO: [llength $edit_nets] nets of the edit open to repair"

estimate_parasitics -placement

# Report the new paths before and after
proc edit_slack {} {
  report_worst_slack -max
  report_worst_slack -min
  report_checks -through [get_nets eco_*] -path_delay max -format end -group_path_count 5
  report_checks -through [get_nets eco_*] -path_delay min -format end -group_path_count 5
}
puts "ECO: before repair"
edit_slack

repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 8

puts "ECO: after repair"
edit_slack
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Legalize the repair's buffers with every other cell locked
set added {}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend added $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set file [open $::env(VCU_ECO_REPORT) w]
foreach inst $added {
  puts $file "added [$inst getName] [[$inst getMaster] getName]"
}
close $file
puts "ECO: repair added [llength $added] cells"

# Release the hold on start cells and nets before the database is saved
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
orfs_write_db $::env(RESULTS_DIR)/$::env(VCU_ECO_OUT).odb
file copy -force $::env(RESULTS_DIR)/$::env(VCU_ECO_IN).sdc $::env(RESULTS_DIR)/$::env(VCU_ECO_OUT).sdc
