# Macro placement

source [file join [file dirname [info script]] geometry.tcl]

# Place the directory pairs and the trackers, then fix them
foreach item [vcu_macro_plan] {
  lassign $item inst x y orient
  puts "Placing [$inst getName] ([[$inst getMaster] getName]) at $x $y $orient"
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}
