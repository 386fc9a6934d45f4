# Timing model with the setup arc of one input removed

# Usage: tclsh liberty_arc_removed.tcl IN.lib OUT.lib [PIN]
lassign $argv source target pin_name
if {$pin_name eq ""} {
  set pin_name link_valid
}
set file [open $source]
set text [read $file]
close $file

# Find the pin, then the timing group of its setup arc before the next pin
set pin [string first "pin(\"$pin_name\")" $text]
set arc [string first "timing_type : setup_rising;" $text $pin]
set start [string last "timing() \{" $text $arc]
set next [string first "pin(\"" $text [expr {$pin + 1}]]
if {$pin < 0 || $arc < 0 || $start < $pin || ($next >= 0 && $next < $arc)} {
  puts "no setup arc of $pin_name in $source"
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
puts "removed the setup arc of $pin_name"
