# Two pins swapped along an edge

# Exchange the places of hp_req_valid and hp_req_ready on the west edge
set block [ord::get_db_block]
set first [lindex [[$block findBTerm hp_req_valid] getBPins] 0]
set second [lindex [[$block findBTerm hp_req_ready] getBPins] 0]
set first_box [lindex [$first getBoxes] 0]
set second_box [lindex [$second getBoxes] 0]
set boxes {}
foreach box [list $first_box $second_box] {
  lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
odb::dbBPin_destroy $first
odb::dbBPin_destroy $second
foreach name {hp_req_valid hp_req_ready} box [lreverse $boxes] {
  set pin [odb::dbBPin_create [$block findBTerm $name]]
  lassign $box layer lx ly ux uy
  odb::dbBox_create $pin $layer $lx $ly $ux $uy
  $pin setPlacementStatus PLACED
}
