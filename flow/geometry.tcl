# Floorplan geometry

# Channel widths leave rows of at least 14 um inside the 2 um row halos, after snapping to sites;
# the south gap holds the poison queue
set ::vcu_lane_channel 18.36
set ::vcu_tracker_channel 20.0
set ::vcu_tracker_gap 1.08
set ::vcu_poison_gap 24.0
set ::vcu_row_halo 2.0
set ::vcu_min_row 14.0

proc vcu_um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc vcu_core {} {
  set box [[ord::get_db_block] getCoreArea]
  return [list [vcu_um [$box xMin]] [vcu_um [$box yMin]] [vcu_um [$box xMax]] [vcu_um [$box yMax]]]
}

proc vcu_die {} {
  set box [[ord::get_db_block] getDieArea]
  return [list [vcu_um [$box xMin]] [vcu_um [$box yMin]] [vcu_um [$box xMax]] [vcu_um [$box yMax]]]
}

# Round a length up to whole sites or rows
proc vcu_snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc vcu_snap_down {value step origin} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

# Macros of a master name pattern, by the index in their instance name
proc vcu_macros {pattern group} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match $pattern [$master getName]]} continue
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp "${group}\\\[(\\d+)\\\]" $name -> index]} {
      error "macro [$inst getName] has no $group index"
    }
    lappend found [list $index $inst]
  }
  return [lmap item [lsort -integer -index 0 $found] { lindex $item 1 }]
}

# Placement of every macro: {instance x y orientation} in um, lower-left corners
proc vcu_macro_plan {} {
  lassign [vcu_core] core_lx core_ly core_ux core_uy
  set site_w 0.054
  set row_h 0.27
  set bump_pitch $::env(VCU_BUMP_PITCH)

  set banks [vcu_macros fakeram_* u_lane]
  set trackers [vcu_macros fakeram7_* u_trk]
  if {[llength $banks] % 2} {
    error "directory macros come in facing pairs, found [llength $banks]"
  }
  set bank_master [[lindex $banks 0] getMaster]
  set bank_w [vcu_um [$bank_master getWidth]]
  set bank_h [vcu_um [$bank_master getHeight]]
  set channel [vcu_snap_up $::vcu_lane_channel $site_w]
  set gap [vcu_snap_up $::vcu_poison_gap $site_w]
  set pair_w [expr {2 * $bank_w + $channel}]

  # Split the pairs between a north and a south row
  set pairs [expr {[llength $banks] / 2}]
  set north_pairs [expr {($pairs + 1) / 2}]
  set south_pairs [expr {$pairs - $north_pairs}]

  # Put the north row over the highest bump row that leaves wide rows above it, else flush with the top
  set margin [expr {$::vcu_min_row + 2 * $::vcu_row_halo}]
  set north_y [expr {$core_uy - $bank_h}]
  for {set bump_y 0} {$bump_y < $core_uy} {set bump_y [expr {$bump_y + $bump_pitch}]} {
    set y [expr {$bump_y - $bank_h / 2}]
    if {$y >= $core_ly && $y + $bank_h + $margin <= $core_uy} {
      set north_y [vcu_snap_down $y $row_h $core_ly]
    }
  }
  set south_y $core_ly

  # End both rows at the last bump column, so that no macro lies beyond the bumps that feed it
  lassign [vcu_die] die_lx die_ly die_ux die_uy
  set east_x [expr {$die_lx + floor(($core_ux - $die_lx) / $bump_pitch) * $bump_pitch}]

  set plan {}
  set lane 0
  foreach {row_y row_pairs with_gap} [list $north_y $north_pairs 0 $south_y $south_pairs 1] {
    set row_w [expr {$row_pairs * $pair_w + ($with_gap && $row_pairs > 1 ? $gap * ($row_pairs - 1) : 0)}]
    set x [vcu_snap_down [expr {$east_x - $row_w}] $site_w $core_lx]
    for {set pair 0} {$pair < $row_pairs} {incr pair} {
      lappend plan [list [lindex $banks $lane] $x $row_y MY]
      incr lane
      lappend plan [list [lindex $banks $lane] [expr {$x + $bank_w + $channel}] $row_y R0]
      incr lane
      set x [expr {$x + $pair_w}]
      if {$with_gap && $pair < $row_pairs - 1} {
        set ::vcu_poison_gap_x [list $x [expr {$x + $gap}]]
        set x [expr {$x + $gap}]
      }
    }
    if {$row_y == $north_y} {
      set ::vcu_north_row_x [vcu_snap_down [expr {$east_x - $row_w}] $site_w $core_lx]
    }
  }
  if {![info exists ::vcu_poison_gap_x]} {
    set ::vcu_poison_gap_x [list [expr {($core_lx + $core_ux) / 2 - $gap / 2}] [expr {($core_lx + $core_ux) / 2 + $gap / 2}]]
  }

  # Stack the trackers west of the north row, pins east onto their channel. Centre the stack on the
  # north row's bump row, because the north-west corner lies between two VDD bumps and the trackers
  # draw the most power for their area.
  set tracker_master [[lindex $trackers 0] getMaster]
  set tracker_w [vcu_um [$tracker_master getWidth]]
  set tracker_x [vcu_snap_down [expr {$::vcu_north_row_x - $::vcu_tracker_channel - $tracker_w}] $site_w $core_lx]
  set stack_h [expr {[llength $trackers] * [vcu_um [$tracker_master getHeight]] + ([llength $trackers] - 1) * $::vcu_tracker_gap}]
  set y [expr {$north_y + $bank_h / 2 + $stack_h / 2}]
  # Leave a gap between them, since a pin on the edge where two macros meet cannot be reached
  foreach tracker $trackers {
    set y [vcu_snap_down [expr {$y - [vcu_um [[$tracker getMaster] getHeight]]}] $row_h $core_ly]
    lappend plan [list $tracker $tracker_x $y MY]
    set y [expr {$y - $::vcu_tracker_gap}]
  }
  return $plan
}
