# Bump landing pins

source [file join [file dirname [info script]] geometry.tcl]
source [file join [file dirname [info script]] bumps.tcl]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc vcu_dbu_box {box} {
  return [lmap value $box { ord::microns_to_dbu $value }]
}

# Find every landing first, so that no landing is taken for a strap
set landings {}
foreach bump [vcu_bumps] {
  lassign $bump net_name x y
  lappend landings [list $net_name $x $y {*}[vcu_bump_landing $net_name $x $y]]
}

# Give each bump a landing of its own net under its centre, tied to the nearest strap of that net,
# and a pin there, so that the bumps are the only feed points
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  set swire [odb::dbSWire_create $net ROUTED]
  set count 0
  foreach landing $landings {
    lassign $landing bump_net x y layer_name boxes
    if {$bump_net ne $net_name} continue
    set layer [$tech findLayer $layer_name]
    foreach box $boxes {
      odb::dbSBox_create $swire $layer {*}[vcu_dbu_box $box] STRIPE
    }

    # Put the pin on the bar, which covers the centre
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer {*}[vcu_dbu_box [lindex $boxes 0]]
    $bpin setPlacementStatus FIRM
    puts [format "Bumps: %s at %.1f %.1f lands on %s %s" $net_name $x $y $layer_name \
            [lmap box $boxes { lmap value $box { format %.3f $value } }]]
    incr count
  }
  puts "Bumps: $count $net_name pins"
}

# Put vias where the fingers cross their own net's straps, as a grid of the wires now there
pdngen -reset
define_pdn_grid -existing -name bump_landings
add_pdn_connect -grid bump_landings -layers {M8 M9} -cut_pitch {0.114 0.114}
pdngen -dont_add_pins
