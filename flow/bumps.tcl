# Bump feed points

# Bumps lie on a grid from the die's lower-left corner, VDD where the column and row indexes add up
# to an even number. Each feeds the grid at the nearest M9 strap of its own net, at the bump's height.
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

proc vcu_bump_feeds {net_name} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set m9 [[ord::get_db_tech] findLayer M9]
  set centres {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $m9 || [$box isVia]} continue
      lappend centres [vcu_um [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
  }
  set centres [lsort -unique -real $centres]
  if {![llength $centres]} {
    error "no M9 strap on $net_name"
  }
  set feeds {}
  foreach bump [vcu_bumps] {
    lassign $bump bump_net x y
    if {$bump_net ne $net_name} continue
    set best [lindex $centres 0]
    foreach centre $centres {
      if {abs($centre - $x) < abs($best - $x)} {
        set best $centre
      }
    }
    # Keep the feed inside the die and on the strap
    lassign [vcu_core] core_lx core_ly core_ux core_uy
    set y [expr {min(max($y, $core_ly + 1.0), $core_uy - 1.0)}]
    lappend feeds [list $best $y]
  }
  return $feeds
}
