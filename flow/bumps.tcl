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

# Centre lines of a net's straps on one layer, x for vertical layers and y for horizontal ones
proc vcu_strap_centres {net_name layer_name} {
  set net [[ord::get_db_block] findNet $net_name]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set centres {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} continue
      if {$vertical} {
        lappend centres [vcu_um [expr {([$box xMin] + [$box xMax]) / 2}]]
      } else {
        lappend centres [vcu_um [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  if {![llength $centres]} {
    error "no $layer_name strap on $net_name"
  }
  return [lsort -unique -real $centres]
}

proc vcu_nearest {values target} {
  set best [lindex $values 0]
  foreach value $values {
    if {abs($value - $target) < abs($best - $target)} {
      set best $value
    }
  }
  return $best
}

# Each bump feeds where its own net's M9 and M8 straps nearest to its centre cross
proc vcu_bump_feeds {net_name} {
  set columns [vcu_strap_centres $net_name M9]
  set rows [vcu_strap_centres $net_name M8]
  set feeds {}
  foreach bump [vcu_bumps] {
    lassign $bump bump_net x y
    if {$bump_net ne $net_name} continue
    lappend feeds [list [vcu_nearest $columns $x] [vcu_nearest $rows $y]]
  }
  return $feeds
}
