# Bump pad variant of the routed block

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set nets {VDD VSS}
puts "pads: release layout read, bump pads of $::env(VCU_BUMP_PAD) um"

# Shapes as sortable keys
proc shape_key {box} {
  set layer [expr {[$box isVia] ? "via" : [[$box getTechLayer] getName]}]
  return [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Landings and their vias are the supply wires without M1 rails
proc landing_wires {net} {
  set found {}
  foreach swire [$net getSWires] {
    set rails 0
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M1"} {
        set rails 1
        break
      }
    }
    if {!$rails} {
      lappend found $swire
    }
  }
  return $found
}

proc wire_shapes {swires} {
  set shapes {}
  foreach swire $swires {
    foreach box [$swire getWires] {
      lappend shapes [shape_key $box]
    }
  }
  return [lsort $shapes]
}

proc pin_shapes {bterm} {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [shape_key $box]
    }
  }
  return [lsort $shapes]
}

# Take off the release's bump pins and landings
foreach net_name $nets {
  set net [$block findNet $net_name]
  set swires [landing_wires $net]
  set old_wires($net_name) [wire_shapes $swires]
  set bterm [$block findBTerm $net_name]
  set old_pins($net_name) [pin_shapes $bterm]
  puts "pads: $net_name had [llength $old_pins($net_name)] pin shapes and [llength $old_wires($net_name)] landing shapes"
  foreach swire $swires {
    odb::dbSWire_destroy $swire
  }
  odb::dbBTerm_destroy $bterm
}

# Make them again with the flow's own script and this pad size
source [file join $::env(VCU_FLOW_DIR) bump_pins.tcl]

# Apply a test case's change, if one is given
if {[info exists ::env(VCU_CASE)]} {
  puts "pads: case $::env(VCU_CASE)"
  source $::env(VCU_CASE)
}

# Hold the landings to the release's, so that only the pins differ
set failed 0
foreach net_name $nets {
  set net [$block findNet $net_name]
  set new_wires [wire_shapes [landing_wires $net]]
  set new_pins [pin_shapes [$block findBTerm $net_name]]
  set kept 0
  foreach shape $new_pins {
    if {$shape in $old_pins($net_name)} {
      incr kept
    }
  }
  if {$new_wires ne $old_wires($net_name)} {
    puts "pads: FAIL, the landings of $net_name differ from the release's ([llength $new_wires] shapes)"
    set failed 1
  }
  puts "pads: $net_name has [llength $new_pins] pin shapes, $kept of them as in the release"
}
if {$failed} {
  exit 1
}

write_def $::env(VCU_DEF)
puts "pads: wrote $::env(VCU_DEF)"
