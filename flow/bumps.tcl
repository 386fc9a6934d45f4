# Bump feed points

# Bumps lie on a grid from the die's lower-left corner, VDD where the column and row indexes add up
# to an even number.
proc vcu_bumps {} {
  lassign [vcu_die] die_lx die_ly die_ux die_uy
  set pitch $::env(VCU_BUMP_PITCH)
  set bumps {}
  for {set column 0} {$die_lx + $column * $pitch <= $die_ux} {incr column} {
    for {set row 0} {$die_ly + $row * $pitch <= $die_uy} {incr row} {
      set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
      lappend bumps [list $net [expr {$die_lx + $column * $pitch}] [expr {$die_ly + $row * $pitch}]]
    }
  }
  return $bumps
}

# Strap boxes of a net on one layer, in um: {xmin ymin xmax ymax}
proc vcu_straps {net_name layer_name} {
  set net [[ord::get_db_block] findNet $net_name]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} continue
      lappend straps [list [vcu_um [$box xMin]] [vcu_um [$box yMin]] [vcu_um [$box xMax]] [vcu_um [$box yMax]]]
    }
  }
  return $straps
}

# The landing of a bump, on M9 where a strap of its own net is the nearest on one side, else on M8
# (the west column): a bar from the centre across to that strap, a stub that carries the strap on
# to the bar where the strap stops short of it, and a finger from the bar over the nearest strap of
# its net on the other layer, where a via joins them. M8 and M9 allow 2 um of width at most and want
# 1 um beside wide metal on runs over 1.8 um, so the bar is as wide as a strap and short, and the
# finger is 1.4 um wide, midway between the straps beside it.
proc vcu_bump_landing {net_name x y} {
  lassign [vcu_die] die_lx die_ly die_ux die_uy
  set other [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
  foreach {layer axis} {M9 0 M8 1} {
    set along [expr {$axis ? $x : $y}]
    set across [expr {$axis ? $y : $x}]
    set along_min [expr {$axis ? $die_lx : $die_ly}]
    set along_max [expr {$axis ? $die_ux : $die_uy}]

    # Take the nearest strap on each side of the bump, of either net
    set nearest {}
    foreach net [list $net_name $other] {
      foreach strap [vcu_straps $net $layer] {
        set low [lindex $strap $axis]
        set high [lindex $strap [expr {$axis + 2}]]
        set start [lindex $strap [expr {1 - $axis}]]
        set end [lindex $strap [expr {3 - $axis}]]
        set side [expr {($low + $high) / 2 < $across ? "below" : "above"}]
        set distance [expr {abs(($low + $high) / 2 - $across) + 1e-3 * max(0.0, $start - $along, $along - $end)}]
        if {![dict exists $nearest $side] || $distance < [lindex [dict get $nearest $side] 0]} {
          dict set nearest $side [list $distance $net $strap]
        }
      }
    }
    set best ""
    dict for {side item} $nearest {
      lassign $item distance net strap
      if {$net eq $net_name && ($best eq "" || $distance < [lindex $best 0])} {
        set best $item
      }
    }
    if {$best eq ""} continue
    set strap [lindex $best 2]
    set strap_low [lindex $strap $axis]
    set strap_high [lindex $strap [expr {$axis + 2}]]
    set strap_start [lindex $strap [expr {1 - $axis}]]
    set strap_end [lindex $strap [expr {3 - $axis}]]
    set width [expr {$strap_high - $strap_low}]

    # Bar across, kept inside the die at full width
    set finger_half 0.7
    set bar_low [expr {min(max($along - $width / 2, $along_min), $along_max - $width)}]
    set bar [list [expr {min($across - $finger_half, $strap_low)}] $bar_low \
               [expr {max($across + $finger_half, $strap_high)}] [expr {$bar_low + $width}]]

    # Stub along the strap's own line, from its end over the bar
    set stub {}
    if {$bar_low < $strap_start} {
      set stub [list $strap_low $bar_low $strap_high [expr {$strap_start + $width}]]
    } elseif {$bar_low + $width > $strap_end} {
      set stub [list $strap_low [expr {$strap_end - $width}] $strap_high [expr {$bar_low + $width}]]
    }

    # Finger along, from the bar over the nearest strap of the other layer that passes the bump
    set other_layer [expr {$layer eq "M9" ? "M8" : "M9"}]
    set finger {}
    set finger_distance ""
    foreach cross [vcu_straps $net_name $other_layer] {
      set cross_low [lindex $cross [expr {1 - $axis}]]
      set cross_high [lindex $cross [expr {3 - $axis}]]
      if {$across < [lindex $cross $axis] || $across > [lindex $cross [expr {$axis + 2}]]} continue
      set distance [expr {abs(($cross_low + $cross_high) / 2 - $along)}]
      if {$finger_distance eq "" || $distance < $finger_distance} {
        set finger_distance $distance
        set finger [list [expr {$across - $finger_half}] [expr {min($bar_low, $cross_low)}] \
                      [expr {$across + $finger_half}] [expr {max($bar_low + $width, $cross_high)}]]
      }
    }

    set boxes {}
    foreach box [list $bar $stub $finger] {
      if {![llength $box]} continue
      lassign $box across_low along_low across_high along_high
      set box [expr {$axis ? [list $along_low $across_low $along_high $across_high]
                           : [list $across_low $along_low $across_high $along_high]}]
      lassign $box lx ly ux uy
      lappend boxes [list [expr {max($lx, $die_lx)}] [expr {max($ly, $die_ly)}] \
                       [expr {min($ux, $die_ux)}] [expr {min($uy, $die_uy)}]]
    }
    return [list $layer $boxes]
  }
  error "bump $net_name at $x $y has no strap of its own net beside it on M9 or M8"
}
