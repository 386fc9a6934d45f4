# Scan chain order by clock leaf

# Each chain keeps its flops, but they are put in order of their clock leaf, so that most scan
# hops launch and capture on one leaf net. A hop between leaves sees their skew, which costs a hold
# buffer, while a hop within a leaf needs none.

set block [ord::get_db_block]
set band_height 10.0
set sync_pattern $::env(VCU_SYNC_PATTERN)

proc vcu_reorder_um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# The scan input that a net reaches, through single buffers
proc vcu_reorder_next {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set buffers {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        lappend buffers $iterm
      }
    }
    if {[llength $buffers] != 1} {
      return ""
    }
    set net [[[[lindex $buffers 0] getInst] findITerm Y] getNet]
  }
  return ""
}

# The buffer input on the way from a net to a port
proc vcu_reorder_port_reader {net port} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} continue
    set out [[[$iterm getInst] findITerm Y] getNet]
    for {set depth 0} {$depth < 8 && $out ne "NULL"} {incr depth} {
      foreach bterm [$out getBTerms] {
        if {[$bterm getName] eq $port} {
          return $iterm
        }
      }
      set next ""
      foreach reader [$out getITerms] {
        if {[$reader isInputSignal] && [regexp {^BUF} [[[$reader getInst] getMaster] getName]]} {
          set next [[[$reader getInst] findITerm Y] getNet]
        }
      }
      set out [expr {$next eq "" ? "NULL" : $next}]
    }
  }
  return ""
}

proc vcu_reorder_snake {inst band_height} {
  set box [$inst getBBox]
  set x [vcu_reorder_um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [vcu_reorder_um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set band [expr {int($y / $band_height)}]
  return [expr {$band * 100000.0 + ($band % 2 ? -$x : $x)}]
}

set hops_before 0
set hops_after 0
for {set index 0} {$index < 16} {incr index} {
  set si_port [$block findBTerm "test_si\[$index\]"]
  set so_name "test_so\[$index\]"

  # Walk the chain as stitched
  set first [vcu_reorder_next [$si_port getNet]]
  if {$first eq ""} {
    error "scan chain $index has no first flop"
  }
  set chain_in [$first getNet]
  set flops {}
  set iterm $first
  while {$iterm ne "" && [llength $flops] <= 20000} {
    lappend flops [$iterm getInst]
    set iterm [vcu_reorder_next [[[$iterm getInst] findITerm QN] getNet]]
  }
  set last [lindex $flops end]
  set so_reader [vcu_reorder_port_reader [[$last findITerm QN] getNet] $so_name]
  if {$so_reader eq ""} {
    error "scan chain $index does not reach $so_name"
  }

  # Keep each synchronizer's first stage just ahead of the stage that it feeds
  set units {}
  set skip 0
  for {set position 0} {$position < [llength $flops]} {incr position} {
    set flop [lindex $flops $position]
    if {[string match $sync_pattern [$flop getName]]} {
      lappend units [list $flop [lindex $flops [expr {$position + 1}]]]
      incr position
    } else {
      lappend units [list $flop]
    }
  }

  # Rank the leaves by where the chain first meets them, then order each leaf along the snake
  set leaf_rank {}
  set keyed {}
  set previous ""
  foreach unit $units {
    set head [lindex $unit 0]
    set leaf [[[$head findITerm CLK] getNet] getName]
    if {$previous ne "" && $leaf ne $previous} {
      incr hops_before
    }
    set previous $leaf
    if {![dict exists $leaf_rank $leaf]} {
      dict set leaf_rank $leaf [dict size $leaf_rank]
    }
    lappend keyed [list [dict get $leaf_rank $leaf] [vcu_reorder_snake $head $band_height] $unit]
  }
  set ordered [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $item 2 }]

  # Stitch again in the new order
  set net $chain_in
  set previous ""
  set count 0
  foreach unit $ordered {
    foreach flop $unit {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $net
      set net [[$flop findITerm QN] getNet]
      incr count
    }
    set leaf [[[[lindex $unit 0] findITerm CLK] getNet] getName]
    if {$previous ne "" && $leaf ne $previous} {
      incr hops_after
    }
    set previous $leaf
  }
  $so_reader disconnect
  $so_reader connect $net
  puts "Scan reorder: chain $index, $count flops on [dict size $leaf_rank] leaves"
}
puts "Scan reorder: $hops_before hops between leaves before, $hops_after after"
