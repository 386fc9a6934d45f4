# Route the touched nets with every other wire held

proc elapsed {start} {
  return [format "%.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# Shapes of a wire, as {layer x1 y1 x2 y2} or {via x y}, patches included
proc wire_shapes {wire} {
  set shapes {}
  set iterator [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lappend shapes [list $via {*}[$shape getViaXY]]
    } else {
      lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  odb::delete_dbWireShapeItr $iterator
  odb::delete_dbShape $shape
  return $shapes
}

# Shapes of a held net's special wiring, in the same form
proc held_shapes {net} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lappend shapes [list [$via getName] {*}[$box getViaXY]]
      } else {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

if {[info exists ::env(NUM_CORES)]} {
  set_thread_count $::env(NUM_CORES)
}
set bottom $::env(VCU_ECO_BOTTOM_LAYER)
set top $::env(VCU_ECO_TOP_LAYER)
set out_def $::env(VCU_ECO_SCRATCH_DEF)
set reports [file rootname $out_def]

# Read the patched DEF, not the database
set start [clock milliseconds]
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(VCU_ECO_DEF)
set block [ord::get_db_block]
puts "route_held: read $::env(VCU_ECO_DEF) in [elapsed $start]"

# Touched nets
set touched [dict create]
set file [open $::env(VCU_ECO_TOUCHED)]
foreach name [split [string trim [read $file]] \n] {
  set name [string trim $name]
  if {$name eq ""} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route_held: touched net $name is not in the design"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    error "route_held: touched net $name is a supply or special net"
  }
  # A net that only gains a pin may keep its wires, so that the router adds a branch. It reroutes
  # the whole net instead if any of them lies above the top layer.
  if {[$net getWire] ne "NULL"} {
    puts "route_held: touched net $name keeps its wires, which the router may add to or move"
  }
  dict set touched $name $net
}
close $file
puts "route_held: [dict size $touched] touched nets"

# Turn every other routed net into special wiring with exactly its shapes. The router then takes
# them as fixed obstacles, where it would move regular wires of other nets to make way.
set start [clock milliseconds]
set tech [ord::get_db_tech]
set held {}
set open_nets {}
set shape_count 0
set original [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend open_nets [$net getName]
    }
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes {}
  foreach shape [wire_shapes $wire] {
    if {[llength $shape] == 3} {
      odb::dbSBox_create $swire {*}$shape NONE
      lset shape 0 [[lindex $shape 0] getName]
    } else {
      lassign $shape layer x1 y1 x2 y2
      odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
    }
    lappend shapes $shape
  }
  incr shape_count [llength $shapes]
  dict set original [$net getName] [lsort $shapes]
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held $net
}
puts "route_held: held [llength $held] nets as special wiring, $shape_count shapes, in [elapsed $start]"
if {[llength $open_nets] > 0} {
  error "route_held: [llength $open_nets] untouched nets have pins and no wires, such as [lrange $open_nets 0 4]"
}

# Global route on the allowed layers
set start [clock milliseconds]
set_routing_layers -signal $bottom-$top
global_route -congestion_report_file $reports.congestion.rpt -verbose
set unguided {}
dict for {name net} $touched {
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins > 1 && [$net getWire] eq "NULL" && [llength [$net getGuides]] == 0} {
    lappend unguided $name
  }
}
if {[llength $unguided] > 0} {
  error "route_held: touched nets without a global route: $unguided"
}
puts "route_held: global route in [elapsed $start]"

# Detailed route on the same layers
set start [clock milliseconds]
detailed_route -output_drc $reports.drc.rpt -verbose 1
puts "route_held: detailed route in [elapsed $start]"

# Check that every held net still has exactly the shapes of its original wire
set start [clock milliseconds]
set moved {}
foreach net $held {
  if {![$net isSpecial] || [lsort [held_shapes $net]] ne [dict get $original [$net getName]]} {
    lappend moved [$net getName]
  }
}
if {[llength $moved] > 0} {
  error "route_held: [llength $moved] held nets differ from their original wires, such as [lrange $moved 0 4]"
}
puts "route_held: every held net has its original shapes, checked in [elapsed $start]"

# Check that every touched net is routed on the allowed layers
set failures {}
set layer_index [dict create]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    dict set layer_index [$layer getName] [$layer getRoutingLevel]
  }
}
set low [dict get $layer_index $bottom]
set high [dict get $layer_index $top]
set unrouted {}
set stray {}
set used [dict create]
dict for {name net} $touched {
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {$pins > 1} {
      lappend unrouted $name
    }
    continue
  }
  foreach shape [wire_shapes $wire] {
    if {[llength $shape] == 3} {
      dict incr used [[lindex $shape 0] getName]
      continue
    }
    set layer [$tech findLayer [lindex $shape 0]]
    dict incr used [$layer getName]
    set level [$layer getRoutingLevel]
    # The cells' pins are on the first layer, which every connection reaches by a via
    if {$level > $high || ($level < $low && $level != 1)} {
      lappend stray "$name [$layer getName]"
    }
  }
}
puts "route_held: shapes of the touched nets by layer and via: $used"
if {[llength $unrouted] > 0} {
  lappend failures "touched nets left unrouted: $unrouted"
}
if {[llength $stray] > 0} {
  lappend failures "touched nets with wire outside $bottom-$top: [lsort -unique $stray]"
}

# Check the violations that the router left. Those of held nets alone were in the start layout
# and are listed, since no wire of theirs can have changed; any other fails.
set file [open $reports.drc.rpt]
set report [read $file]
close $file
set failing 0
set held_only 0
foreach {match type sources} [regexp -all -inline -line {^violation type: (.*)\n\s*srcs: (.*)$} $report] {
  set nets {}
  foreach source $sources {
    if {[string match net:* $source]} {
      lappend nets [string range $source 4 end]
    }
  }
  set new [llength [lmap name $nets {expr {[dict exists $touched $name] ? $name : [continue]}}]]
  if {$new > 0 || [llength $nets] == 0} {
    incr failing
    puts "route_held: violation $type at $sources"
  } else {
    incr held_only
    puts "route_held: violation $type on held nets $nets, kept from the start layout"
  }
}
set listed [regexp -all -line {^violation type:} $report]
if {$listed != $failing + $held_only} {
  lappend failures "[expr {$listed - $failing - $held_only}] violations of $reports.drc.rpt could not be read"
}
if {$failing > 0} {
  lappend failures "$failing violations on the touched nets, see $reports.drc.rpt"
}

# Check antennas on the touched nets
set antenna 0
dict for {name net} $touched {
  incr antenna [check_antennas -net $name]
}
if {$antenna > 0} {
  lappend failures "$antenna antenna violations on the touched nets"
}

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "route_held: FAIL: $failure"
  }
  error "route_held: [llength $failures] checks failed"
}
puts "route_held: touched nets routed on $bottom-$top with no violations and no antenna violations"

set start [clock milliseconds]
write_def $out_def
puts "route_held: wrote $out_def in [elapsed $start]"
