# LEF abstract against a reference

# Usage: tclsh lef_compare.tcl REFERENCE_LEF LEF
# Every line is compared, the first comment line included, since a line that differs by nature (a
# date, say) has not been seen in this abstract. The comment names the writer and its version, so a
# LEF written by another version fails here too, and its difference must be read before the
# reference is renewed.
lassign $argv reference candidate
if {[llength $argv] != 2} {
  puts "views: FAIL, usage: lef_compare.tcl REFERENCE_LEF LEF"
  exit 1
}

proc read_lef {path} {
  if {![file exists $path]} {
    puts "views: FAIL, no LEF $path"
    exit 1
  }
  set file [open $path]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  set text [join $lines \n]
  if {![regexp {\nMACRO (\S+)} $text -> macro] || ![regexp {\n\s*SIZE (\S+) BY (\S+) ;} $text -> width height]} {
    puts "views: FAIL, no macro with a size in $path"
    exit 1
  }
  set pins [regexp -all {\n\s*PIN \S+} $text]
  if {!$pins} {
    puts "views: FAIL, no pin in $path"
    exit 1
  }
  puts "views: $path, macro $macro, $width by $height um, $pins pins, [llength $lines] lines"
  return $lines
}

set old [read_lef $reference]
set new [read_lef $candidate]

# Pair the lines from either end, so that an inserted or removed group shows as one difference
set first 0
while {$first < [llength $old] && $first < [llength $new] && [lindex $old $first] eq [lindex $new $first]} {
  incr first
}
set old_last [expr {[llength $old] - 1}]
set new_last [expr {[llength $new] - 1}]
while {$old_last >= $first && $new_last >= $first && [lindex $old $old_last] eq [lindex $new $new_last]} {
  incr old_last -1
  incr new_last -1
}
if {$old_last < $first && $new_last < $first} {
  puts "views: PASS, the LEF equals the reference in all [llength $new] lines"
  exit 0
}

# Report the differing stretch, line by line
set count 0
for {set index $first} {$index <= max($old_last, $new_last)} {incr index} {
  set old_line [expr {$index <= $old_last ? [lindex $old $index] : "(none)"}]
  set new_line [expr {$index <= $new_last ? [lindex $new $index] : "(none)"}]
  if {$old_line eq $new_line} continue
  incr count
  if {$count <= 20} {
    puts "views: LEF line [expr {$index + 1}]: reference '[string trim $old_line]', LEF '[string trim $new_line]'"
  }
}
set last [expr {max($old_last, $new_last) + 1}]
set where [expr {$last == $first + 1 ? "at line $last" : "between lines [expr {$first + 1}] and $last"}]
puts "views: FAIL, the LEF differs from the reference in $count [expr {$count == 1 ? "line" : "lines"}] $where"
exit 1
