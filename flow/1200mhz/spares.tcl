# Spare cell clusters

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set spare_share [expr {[info exists ::env(VCU_SPARE_SHARE)] ? $::env(VCU_SPARE_SHARE) : 1.0}]

proc vcu_spare_most {counts} {
  set best ""
  dict for {key count} $counts {
    if {$best eq "" || $count > [dict get $counts $best]} {
      set best $key
    }
  }
  return $best
}

# Take the flop master and scan enable from the design's own scan flops
set flop_masters {}
set enables {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match SDFH* $name]} continue
  dict incr flop_masters $name
  set net [[$inst findITerm SE] getNet]
  if {$net ne "NULL"} {
    dict incr enables [$net getName]
  }
}
if {![dict size $flop_masters] || ![dict size $enables]} {
  error "spares: no scan flops to copy the scan enable from"
}
set scan_enable [$block findNet [vcu_spare_most $enables]]

# Clock the spare flops from the clk_core port net, which the ungated core flops share
set clock [[$block findBTerm clk_core] getNet]
set ungated 0
foreach iterm [$clock getITerms] {
  if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
    incr ungated
  }
}
if {!$ungated} {
  error "spares: no scan flop on [$clock getName]"
}

# Cluster mix
# ASAP7's library has no two-input multiplexer, so an AO22 stands in, with one of the inverters
# making its select complement.
set mix [list \
  nand2 NAND2x1_ASAP7_75t_L \
  nor2 NOR2x1_ASAP7_75t_L \
  inv0 INVx1_ASAP7_75t_L \
  inv1 INVx1_ASAP7_75t_L \
  aoi AOI21x1_ASAP7_75t_L \
  oai OAI21x1_ASAP7_75t_L \
  mux AO22x1_ASAP7_75t_L \
  xor XOR2x1_ASAP7_75t_L \
  buf BUFx2_ASAP7_75t_L \
  flop [vcu_spare_most $flop_masters] \
  tie TIELOx1_ASAP7_75t_L]
set cluster_size [expr {[llength $mix] / 2}]
set cluster_width 0
dict for {kind master_name} $mix {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  incr cluster_width [$master getWidth]
}

# Sort the function's cells into units by the first level of their names
# Synthesis leaves most logic with flat names (_123_), so each of those takes the unit that owns
# most named cells in its 10 um bin.
set bin [expr {10 * $dbu}]
set instance_count 0
set named {}
set anonymous {}
set votes {}
foreach inst [$block getInsts] {
  incr instance_count
  if {[[$inst getMaster] getType] ni {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}} continue
  set name [$inst getName]
  lassign [$inst getLocation] x y
  set key [list [expr {$x / $bin}] [expr {$y / $bin}]]
  if {[regexp {^(_[0-9]+_|[a-z_]+[0-9]+)$} $name]} {
    lappend anonymous [list $inst $key]
    continue
  }
  set unit top
  regexp {^([^./]+)[./]} $name -> unit
  lappend named [list $inst $unit]
  set count [expr {[dict exists $votes $key $unit] ? [dict get $votes $key $unit] : 0}]
  dict set votes $key $unit [incr count]
}

proc vcu_spare_vote {votes key} {
  lassign $key bin_x bin_y
  for {set ring 0} {$ring <= 3} {incr ring} {
    set counts {}
    for {set dx -$ring} {$dx <= $ring} {incr dx} {
      for {set dy -$ring} {$dy <= $ring} {incr dy} {
        set near [list [expr {$bin_x + $dx}] [expr {$bin_y + $dy}]]
        if {![dict exists $votes $near]} continue
        dict for {unit count} [dict get $votes $near] {
          dict incr counts $unit $count
        }
      }
    }
    if {[dict size $counts]} {
      return [vcu_spare_most $counts]
    }
  }
  return top
}

set members {}
foreach item $named {
  lassign $item inst unit
  dict lappend members $unit $inst
}
foreach item $anonymous {
  lassign $item inst key
  dict lappend members [vcu_spare_vote $votes $key] $inst
}

# Share the clusters among the units by cell count, largest remainder first
set cell_count 0
dict for {unit insts} $members {
  incr cell_count [llength $insts]
}
set cluster_count [expr {max(1, round($spare_share / 100.0 * $instance_count / $cluster_size))}]
set quota {}
set remainders {}
set given 0
dict for {unit insts} $members {
  set exact [expr {double($cluster_count) * [llength $insts] / $cell_count}]
  dict set quota $unit [expr {int($exact)}]
  incr given [expr {int($exact)}]
  lappend remainders [list $unit [expr {$exact - int($exact)}]]
}
foreach item [lsort -real -decreasing -index 1 $remainders] {
  if {$given >= $cluster_count} break
  dict incr quota [lindex $item 0]
  incr given
}

# Split a unit's cells in halves along the longer side until each part holds one cluster, and
# take the cell nearest the middle of each part as its anchor
proc vcu_spare_anchors {cells count} {
  if {$count < 1 || ![llength $cells]} {
    return {}
  }
  set points {}
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $cells {
    lassign [$inst getLocation] x y
    lappend points [list $x $y $inst]
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  if {$count == 1} {
    set middle_x [expr {$sum_x / [llength $points]}]
    set middle_y [expr {$sum_y / [llength $points]}]
    set best [lindex $points 0]
    foreach point $points {
      lassign $point x y
      lassign $best best_x best_y
      if {abs($x - $middle_x) + abs($y - $middle_y) < abs($best_x - $middle_x) + abs($best_y - $middle_y)} {
        set best $point
      }
    }
    return [list [lindex $best 2]]
  }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lmap point [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points] { lindex $point 2 }]
  set first [expr {$count / 2}]
  set split [expr {round(double([llength $sorted]) * $first / $count)}]
  return [concat [vcu_spare_anchors [lrange $sorted 0 [expr {$split - 1}]] $first] \
            [vcu_spare_anchors [lrange $sorted $split end] [expr {$count - $first}]]]
}

# Place each cluster in a line at an anchor cell of its unit, for detailed placement to legalize
set core [$block getCoreArea]
set cluster 0
set total_area 0.0
set total_insts 0
foreach unit [lsort -dictionary [dict keys $quota]] {
  set count [dict get $quota $unit]
  set cells [dict get $members $unit]
  set unit_area 0.0
  set unit_insts 0
  foreach anchor [vcu_spare_anchors $cells $count] {
    lassign [$anchor getLocation] x y
    set x [expr {min($x, [$core xMax] - $cluster_width)}]
    set insts {}
    dict for {kind master_name} $mix {
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master "spare_${cluster}_$kind"]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr x [$master getWidth]
      set unit_area [expr {$unit_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      incr unit_insts
      dict set insts $kind $inst
    }

    # Tie every logic input and the flop's data input low, and leave the outputs open. The net's
    # name differs from the tie cell's, since a netlist can't give a wire and a cell one name.
    set tie_net [odb::dbNet_create $block "spare_${cluster}_zero"]
    [[dict get $insts tie] findITerm L] connect $tie_net
    dict for {kind inst} $insts {
      if {$kind in {tie flop}} continue
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
    }
    set flop [dict get $insts flop]
    [$flop findITerm D] connect $tie_net
    [$flop findITerm CLK] connect $clock
    [$flop findITerm SE] connect $scan_enable

    # Give the flop output a net of its own, which the scan stitching reads as the next scan input
    [$flop findITerm QN] connect [odb::dbNet_create $block "spare_${cluster}_q"]

    # Keep the logic and tie cells out of every repair. The flop is left editable, because the
    # stitching, the tree builder and hold repair must reconnect its SI and CLK pins, and no repair
    # resizes it since every scan master is dont_use.
    dict for {kind inst} $insts {
      if {$kind ne "flop"} {
        $inst setDoNotTouch 1
      }
    }
    incr cluster
  }
  puts [format "Spares: %-16s %6d cells, %3d clusters, %4d instances, %7.2f um2" [string map {\\ ""} $unit] \
          [llength $cells] $count $unit_insts $unit_area]
  set total_area [expr {$total_area + $unit_area}]
  incr total_insts $unit_insts
}
puts [format "Spares: total %d clusters, %d instances, %.2f um2, against %d instances before" \
        $cluster $total_insts $total_area $instance_count]

# Tie the spares to the supplies
global_connect
