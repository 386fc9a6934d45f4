# LEF abstract with link_credit moved one pin pitch east

# Usage: tclsh lef_pin_moved.tcl IN.lef OUT.lef
lassign $argv source target
set pitch 0.192
set file [open $source]
set lines [split [read $file] \n]
close $file

# Shift every rectangle of the pin along x
set inside 0
set moved 0
set kept {}
foreach line $lines {
  if {[regexp {^  PIN link_credit$} $line]} {
    set inside 1
  } elseif {[regexp {^  END link_credit$} $line]} {
    set inside 0
  } elseif {$inside && [regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+) ;$} $line -> head x1 y1 x2 y2]} {
    set line [format "%s%g %s %g %s ;" $head [expr {$x1 + $pitch}] $y1 [expr {$x2 + $pitch}] $y2]
    incr moved
  }
  lappend kept $line
}
if {!$moved} {
  puts "no rectangle of link_credit in $source"
  exit 1
}
set file [open $target w]
puts -nonewline $file [join $kept \n]
close $file
puts "moved $moved rectangles of link_credit by $pitch um"
