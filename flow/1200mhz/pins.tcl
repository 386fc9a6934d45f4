# Pin placement of the 1.2 GHz grade

# Place every signal pin exactly where release 1.0's LEF abstract has it, as the pin contract
# generated from that abstract gives it, so that the grade is a drop-in part. place_pin keeps each
# pin where it is put, so the later pin placement of the flow leaves them.
set contract $::env(VCU_PIN_CONTRACT)
if {![file exists $contract]} {
  error "pins: no pin contract $contract"
}
set handle [open $contract]
set lines [split [read $handle] \n]
close $handle

# Read the outline and the ports of each signal pin
set size {}
set signals {}
set pin {}
set number 0
foreach line $lines {
  incr number
  set words [regexp -all -inline {\S+} $line]
  switch -glob -- [lindex $words 0] {
    "" - "#*" - macro - statement {}
    outline {
      if {[lindex $words 1] eq "SIZE"} {
        if {[llength $words] != 5 || [lindex $words 3] ne "BY"} {
          error "pins: cannot parse line $number of $contract"
        }
        set size [list [lindex $words 2] [lindex $words 4]]
      }
    }
    pin {
      if {[llength $words] ni {4 5}} {
        error "pins: cannot parse line $number of $contract"
      }
      set pin [lindex $words 1]
      if {[lindex $words 3] ni {POWER GROUND}} {
        dict set signals $pin {}
      }
    }
    port {
      if {$pin eq "" || [llength $words] < 6 || ([llength $words] - 1) % 5 != 0} {
        error "pins: cannot parse line $number of $contract"
      }
      if {[dict exists $signals $pin]} {
        dict lappend signals $pin [lrange $words 1 end]
      }
    }
    default {
      error "pins: cannot parse line $number of $contract"
    }
  }
}

# Check that the die is the contract's outline, since its rectangles are taken from the lower-left corner
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
if {[llength $size] != 2 ||
    [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] ne
    [list 0 0 [expr {round([lindex $size 0] * $units)}] [expr {round([lindex $size 1] * $units)}]]} {
  error "pins: the die ([$die xMin] [$die yMin] [$die xMax] [$die yMax]) is not the contract's outline $size"
}

# Place each signal pin at its one rectangle
set placed 0
dict for {name ports} $signals {
  if {[llength $ports] != 1 || [llength [lindex $ports 0]] != 5} {
    error "pins: $name in $contract is not one rectangle"
  }
  lassign [lindex $ports 0] layer
  set box {}
  foreach value [lrange [lindex $ports 0] 1 end] {
    if {![string is double -strict $value] || abs($value * $units - round($value * $units)) > 1e-6} {
      error "pins: $name in $contract has $value, off the database grid"
    }
    lappend box [expr {round($value * $units)}]
  }
  lassign $box lx ly ux uy
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {($lx + $ux) / 2.0 / $units}] [expr {($ly + $uy) / 2.0 / $units}]] \
    -pin_size [list [expr {double($ux - $lx) / $units}] [expr {double($uy - $ly) / $units}]]
  incr placed
}

# Check that the contract covers every signal pin of the design
set design [llength [lsearch -all -inline -not -regexp [lmap bterm [$block getBTerms] {$bterm getSigType}] {POWER|GROUND}]]
if {$placed != $design} {
  error "pins: $placed signal pins in $contract, $design signal pins in the design"
}
puts "Pins: $placed signal pins placed as in $contract"
