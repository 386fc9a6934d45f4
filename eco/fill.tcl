# Release 1.1: put back the fill that no new cell covers, and fill the rest of the gaps

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(VCU_ECO_IN).odb $::env(VCU_ECO_IN).sdc
set block [ord::get_db_block]
set db [ord::get_db]

# Boxes of the cells that the edit and its repair added
set boxes {}
foreach report {eco_1_edit eco_3_repair} {
  set file [open $::env(VCU_ECO_REPORTS)/$report.txt]
  foreach line [split [string trim [read $file]] \n] {
    if {[lindex $line 0] ne "added"} continue
    set inst [$block findInst [lindex $line 1]]
    if {$inst eq "NULL"} {
      error "ECO: added cell [lindex $line 1] is missing"
    }
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  close $file
}
puts "ECO: [llength $boxes] new cells"

# Restore each recorded fill cell that overlaps no new cell, under its own name and place
set file [open $::env(RESULTS_DIR)/eco_fill.txt]
set restored 0
set removed {}
foreach line [split [string trim [read $file]] \n] {
  lassign $line name master orient x y
  set cell [$db findMaster $master]
  set x2 [expr {$x + [$cell getWidth]}]
  set y2 [expr {$y + [$cell getHeight]}]
  set covered 0
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    if {$x < $bx2 && $x2 > $bx1 && $y < $by2 && $y2 > $by1} {
      set covered 1
      break
    }
  }
  if {$covered} {
    lappend removed $name
    continue
  }
  set inst [odb::dbInst_create $block $cell $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setSourceType DIST
  incr restored
}
close $file
puts "ECO: $restored fill cells put back, [llength $removed] covered by new cells"

# Fill what the covered cells leave over
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

set file [open $::env(VCU_ECO_REPORT) w]
foreach name $removed {
  puts $file "removed $name"
}
foreach inst [$block getInsts] {
  if {[string match ECO_FILLER_* [$inst getName]]} {
    puts $file "added [$inst getName] [[$inst getMaster] getName]"
  }
}
close $file
orfs_write_db $::env(RESULTS_DIR)/$::env(VCU_ECO_OUT).odb
file copy -force $::env(RESULTS_DIR)/$::env(VCU_ECO_IN).sdc $::env(RESULTS_DIR)/$::env(VCU_ECO_OUT).sdc
