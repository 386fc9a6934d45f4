# Bump landing pins

source [file join [file dirname [info script]] geometry.tcl]
source [file join [file dirname [info script]] bumps.tcl]
set block [ord::get_db_block]
set m9 [[ord::get_db_tech] findLayer M9]
set half [ord::microns_to_dbu 0.8]

# Put one M9 pin for each bump where its own net's straps cross, so that the bumps are the only feed points
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  foreach feed [vcu_bump_feeds $net_name] {
    lassign $feed x y
    set bpin [odb::dbBPin_create $bterm]
    set xd [ord::microns_to_dbu $x]
    set yd [ord::microns_to_dbu $y]
    odb::dbBox_create $bpin $m9 [expr {$xd - $half}] [expr {$yd - $half}] [expr {$xd + $half}] [expr {$yd + $half}]
    $bpin setPlacementStatus FIRM
  }
  puts "Bumps: [llength [vcu_bump_feeds $net_name]] $net_name pins"
}
