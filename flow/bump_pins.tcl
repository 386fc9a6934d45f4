# Bump landing pins

source [file join [file dirname [info script]] geometry.tcl]
source [file join [file dirname [info script]] bumps.tcl]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc vcu_dbu_box {box} {
  return [lmap value $box { ord::microns_to_dbu $value }]
}

lassign [vcu_die] die_lx die_ly die_ux die_uy
set min_segment 1.0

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

    # Pin every M9 strap of the net where it runs under the bump's pad, since the pad's vias land
    # there and feed the grid over the whole pad, not at its centre alone
    set pad_half [expr {$::env(VCU_BUMP_PAD) / 2.0}]
    set pad [list [expr {max($x - $pad_half, $die_lx)}] [expr {max($y - $pad_half, $die_ly)}] \
                  [expr {min($x + $pad_half, $die_ux)}] [expr {min($y + $pad_half, $die_uy)}]]
    set segments 0
    foreach strap [vcu_straps $net_name M9] {
      lassign $strap strap_lx strap_ly strap_ux strap_uy
      set segment [list [expr {max($strap_lx, [lindex $pad 0])}] [expr {max($strap_ly, [lindex $pad 1])}] \
                        [expr {min($strap_ux, [lindex $pad 2])}] [expr {min($strap_uy, [lindex $pad 3])}]]
      if {[lindex $segment 2] - [lindex $segment 0] < $min_segment || [lindex $segment 3] - [lindex $segment 1] < $min_segment} continue
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin [$tech findLayer M9] {*}[vcu_dbu_box $segment]
      $bpin setPlacementStatus FIRM
      incr segments
    }
    if {!$segments} {
      error "bump $net_name at $x $y has no M9 strap of its net under its pad"
    }
    puts [format "Bumps: %s at %.1f %.1f pad of %.1f um over %d M9 straps" $net_name $x $y \
            $::env(VCU_BUMP_PAD) $segments]
    incr count
  }
  puts "Bumps: $count $net_name pins"
}

# Put vias where the fingers cross their own net's straps, as a grid of the wires now there
pdngen -reset
define_pdn_grid -existing -name bump_landings
add_pdn_connect -grid bump_landings -layers {M8 M9} -cut_pitch {0.114 0.114}
pdngen -dont_add_pins
