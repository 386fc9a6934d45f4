# Pin placement of release 3.0

# Keep release 1.0's order along each edge, so that the parent's routing order does not change: take
# every signal pin's edge, layer and size from the pin contract of release 1.0's LEF abstract, scale
# its position along the edge to the new outline, and snap it to the layer's routing tracks.
set contract $::env(VCU_PIN_CONTRACT)
if {![file exists $contract]} {
  error "pins: no pin contract $contract"
}
set handle [open $contract]
set lines [split [read $handle] \n]
close $handle

# Read the contract's outline and the one rectangle of each signal pin
set size {}
set boxes {}
set pin ""
set signal 0
set number 0
foreach line $lines {
  incr number
  set words [regexp -all -inline {\S+} $line]
  switch -glob -- [lindex $words 0] {
    "" - "#*" - macro - statement {}
    outline {
      if {[lindex $words 1] eq "SIZE"} {
        set size [list [lindex $words 2] [lindex $words 4]]
      }
    }
    pin {
      set pin [lindex $words 1]
      set signal [expr {[lindex $words 3] ni {POWER GROUND}}]
    }
    port {
      if {$pin eq "" || [llength $words] != 6} {
        error "pins: cannot parse line $number of $contract"
      }
      if {$signal} {
        if {[dict exists $boxes $pin]} {
          error "pins: $pin in $contract is not one rectangle"
        }
        dict set boxes $pin [lrange $words 1 end]
      }
    }
    default {
      error "pins: cannot parse line $number of $contract"
    }
  }
}
if {[llength $size] != 2} {
  error "pins: no outline in $contract"
}
lassign $size old_w old_h

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set new_w [expr {double([$die xMax]) / $units}]
set new_h [expr {double([$die yMax]) / $units}]

# Sort the pins by edge and by position along it
set edges {west {} east {} south {} north {}}
dict for {name box} $boxes {
  lassign $box layer lx ly ux uy
  if {$lx == 0} {
    set edge west
  } elseif {$ux == $old_w} {
    set edge east
  } elseif {$ly == 0} {
    set edge south
  } elseif {$uy == $old_h} {
    set edge north
  } else {
    error "pins: $name in $contract lies on no edge"
  }
  set along [expr {$edge in {west east} ? ($ly + $uy) / 2.0 : ($lx + $ux) / 2.0}]
  dict lappend edges $edge [list $name $along $layer [expr {$ux - $lx}] [expr {$uy - $ly}]]
}

# Track positions of a layer across the edge, in database units
proc vcu_track_grid {layer_name vertical} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {$grid eq "NULL"} {
    error "pins: no tracks on $layer_name"
  }
  return [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
}

# Place each edge's pins in order: the scaled position, moved to the nearest free track
set placed 0
foreach edge {west east south north} {
  set vertical [expr {$edge in {south north}}]
  set scale [expr {$vertical ? $new_w / $old_w : $new_h / $old_h}]
  set last -1
  foreach item [lsort -real -index 1 [dict get $edges $edge]] {
    lassign $item name along layer width height
    set tracks [vcu_track_grid $layer $vertical]
    set target [expr {round($along * $scale * $units)}]
    set index [lsearch -sorted -integer -bisect $tracks $target]
    if {$index < [llength $tracks] - 1 &&
        ($index < 0 || abs([lindex $tracks [expr {$index + 1}]] - $target) < abs([lindex $tracks $index] - $target))} {
      incr index
    }
    # Keep one free track between neighbours, as release 1.0's pins have at least
    if {$index <= $last + 1} {
      set index [expr {$last + 2}]
    }
    if {$index >= [llength $tracks]} {
      error "pins: $edge edge runs out of $layer tracks at $name"
    }
    set last $index
    set position [expr {double([lindex $tracks $index]) / $units}]
    switch $edge {
      west { set location [list [expr {$width / 2.0}] $position] }
      east { set location [list [expr {$new_w - $width / 2.0}] $position] }
      south { set location [list $position [expr {$height / 2.0}]] }
      north { set location [list $position [expr {$new_h - $height / 2.0}]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size [list $width $height]
    incr placed
  }
  puts "Pins: [llength [dict get $edges $edge]] on the $edge edge, scaled by [format %.4f $scale]"
}

# Check that the contract covers every signal pin of the design
set design [llength [lsearch -all -inline -not -regexp [lmap bterm [$block getBTerms] {$bterm getSigType}] {POWER|GROUND}]]
if {$placed != $design} {
  error "pins: $placed signal pins in $contract, $design signal pins in the design"
}
puts "Pins: $placed signal pins placed in release 1.0's order from $contract"
