# Macro on top of another

# Put the second directory macro where the first one stands
set block [ord::get_db_block]
set first [$block findInst {u_lane\[0\].u_bank.u_macro}]
set second [$block findInst {u_lane\[1\].u_bank.u_macro}]
$second setPlacementStatus PLACED
$second setLocation {*}[$first getLocation]
$second setPlacementStatus FIRM
