# Pin on the wrong edge

# Move hp_req_valid from the west edge to the east edge at the same height
set block [ord::get_db_block]
set bterm [$block findBTerm hp_req_valid]
set die [$block getDieArea]
set pin [lindex [$bterm getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set y0 [$box yMin]
set y1 [$box yMax]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer [expr {[$die xMax] - $width}] $y0 [$die xMax] $y1
$pin setPlacementStatus PLACED
