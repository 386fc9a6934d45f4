# Timing model with the setup arc of link_valid removed

# Usage: tclsh liberty_arc_removed.tcl IN.lib OUT.lib
lassign $argv source target
set file [open $source]
set text [read $file]
close $file

# Find the pin, then the timing group of its setup arc
set pin [string first "pin(\"link_valid\")" $text]
set arc [string first "timing_type : setup_rising;" $text $pin]
set start [string last "timing() \{" $text $arc]
if {$pin < 0 || $arc < 0 || $start < $pin} {
  puts "no setup arc of link_valid in $source"
  exit 1
}

# Cut the group up to its closing brace
set depth 0
for {set index [expr {$start + [string length "timing() "]}]} {$index < [string length $text]} {incr index} {
  set char [string index $text $index]
  if {$char eq "\{"} {
    incr depth
  } elseif {$char eq "\}"} {
    incr depth -1
    if {$depth == 0} break
  }
}
set file [open $target w]
puts -nonewline $file [string replace $text $start $index]
close $file
puts "removed the setup arc of link_valid"
