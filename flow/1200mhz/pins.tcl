# Pin placement of the 1.2 GHz grade

# Place every signal pin exactly where release 1.0 has it, so that the grade is a drop-in part.
# Release 1.0's pins are final after its first global placement, whose DEF is the reference.
# place_pin keeps each pin where it is put, so the later pin placement of the flow leaves them.
set reference $::env(VCU_PIN_REFERENCE)
if {![file exists $reference]} {
  error "pins: no reference DEF $reference"
}
set handle [open $reference]
set text [read $handle]
close $handle
if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units]} {
  error "pins: no units in $reference"
}
if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} {
  error "pins: no PINS section in $reference"
}

# Turn a rectangle of the pin's own frame into die coordinates
proc vcu_pin_box {x1 y1 x2 y2 x y orient} {
  switch -- $orient {
    N  { set corners [list $x1 $y1 $x2 $y2] }
    S  { set corners [list [expr {-$x1}] [expr {-$y1}] [expr {-$x2}] [expr {-$y2}]] }
    E  { set corners [list [expr {-$y1}] $x1 [expr {-$y2}] $x2] }
    W  { set corners [list $y1 [expr {-$x1}] $y2 [expr {-$x2}]] }
    FN { set corners [list [expr {-$x1}] $y1 [expr {-$x2}] $y2] }
    FS { set corners [list $x1 [expr {-$y1}] $x2 [expr {-$y2}]] }
    FE { set corners [list $y1 $x1 $y2 $x2] }
    FW { set corners [list [expr {-$y1}] [expr {-$x1}] [expr {-$y2}] [expr {-$x2}]] }
    default { error "pins: orientation $orient" }
  }
  lassign $corners ax1 ay1 ax2 ay2
  return [list [expr {min($ax1, $ax2) + $x}] [expr {min($ay1, $ay2) + $y}] \
               [expr {max($ax1, $ax2) + $x}] [expr {max($ay1, $ay2) + $y}]]
}

set placed 0
foreach entry [regexp -all -inline {\n\s*- [^;]*;} $section] {
  if {[regexp {USE (POWER|GROUND)} $entry]} continue
  if {![regexp {^\s*- (\S+) } $entry -> name]} {
    error "pins: unreadable entry in $reference"
  }
  if {[regexp -all {\+ LAYER} $entry] != 1 ||
      ![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer x1 y1 x2 y2] ||
      ![regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $entry -> x y orient]} {
    error "pins: $name in $reference is not one placed rectangle"
  }
  lassign [vcu_pin_box $x1 $y1 $x2 $y2 $x $y $orient] lx ly ux uy
  set name [string map {\\ ""} $name]
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {($lx + $ux) / 2.0 / $units}] [expr {($ly + $uy) / 2.0 / $units}]] \
    -pin_size [list [expr {double($ux - $lx) / $units}] [expr {double($uy - $ly) / $units}]]
  incr placed
}
set signals [llength [lsearch -all -inline -not -regexp [lmap bterm [[ord::get_db_block] getBTerms] {$bterm getSigType}] {POWER|GROUND}]]
if {$placed != $signals} {
  error "pins: $placed pins in $reference, $signals signal pins in the design"
}
puts "Pins: $placed signal pins placed as in $reference"
