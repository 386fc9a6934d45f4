# Release 1.1: place the new cells beside the logic that they join

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(VCU_ECO_IN).odb $::env(VCU_ECO_IN).sdc
set block [ord::get_db_block]

set new {}
set start {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    lappend new $inst
  } else {
    lappend start $inst
  }
}
puts "ECO: [llength $new] cells to place, [llength $start] placed"

# Set a new cell that only taps one net of release 1.0 beside that net's driver, so that the net
# gains little wire and its old paths keep their timing. Set every other new cell at the mean of
# the placed cells that its nets join, the newest first, so that gates that feed one another settle
# beside each other.
foreach inst [lreverse $new] {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  set driver "NULL"
  if {[llength $inputs] == 1} {
    foreach other [[lindex $inputs 0] getITerms] {
      if {[$other isOutputSignal] && [lsearch -exact $new [$other getInst]] < 0} {
        set driver [$other getInst]
      }
    }
  }
  if {$driver ne "NULL"} {
    set box [$driver getBBox]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
    continue
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst} continue
      if {[$peer getPlacementStatus] eq "NONE" || [$peer getPlacementStatus] eq "UNPLACED"} continue
      set box [$peer getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    error "ECO: [$inst getName] joins no placed cell"
  }
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $inst setPlacementStatus PLACED
}

# Take out the fill around the new cells, keeping a record of it, so that the legalizer sees the
# free sites; the fill that no new cell covers is put back later under its own name
set fill_masters [split $::env(FILL_CELLS)]
set margin [expr {20 * [$block getDbUnitsPerMicron]}]
set area [odb::Rect]
set first 1
foreach inst $new {
  set box [$inst getBBox]
  if {$first} {
    set area [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set first 0
  } else {
    $area merge [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set window [odb::Rect [expr {[$area xMin] - $margin}] [expr {[$area yMin] - $margin}] \
  [expr {[$area xMax] + $margin}] [expr {[$area yMax] + $margin}]]
set file [open $::env(RESULTS_DIR)/eco_fill.txt w]
set removed 0
foreach inst $start {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $fill_masters $master] < 0} continue
  set box [$inst getBBox]
  if {![$window overlaps [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} continue
  puts $file "[$inst getName] $master [$inst getOrient] [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1]"
  odb::dbInst_destroy $inst
  incr removed
}
close $file
puts "ECO: $removed fill cells taken out in ([$window xMin] [$window yMin]) ([$window xMax] [$window yMax])"

# Legalize with every start cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new $inst] >= 0} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
foreach inst $new {
  lassign [$inst getLocation] x y
  puts "ECO: placed [$inst getName] at [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
}
orfs_write_db $::env(RESULTS_DIR)/$::env(VCU_ECO_OUT).odb
file copy -force $::env(RESULTS_DIR)/$::env(VCU_ECO_IN).sdc $::env(RESULTS_DIR)/$::env(VCU_ECO_OUT).sdc
