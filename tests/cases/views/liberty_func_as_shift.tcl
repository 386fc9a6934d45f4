# Functional timing model delivered as the shift-mode one

# Usage: tclsh liberty_func_as_shift.tcl IN.lib OUT.lib
lassign $argv source target
set func [file join [file dirname $source] [string map {_shift_ _} [file tail $source]]]
if {$func eq $source || ![file exists $func]} {
  puts "no functional model beside $source"
  exit 1
}
file copy -force $func $target
puts "copied [file tail $func] over [file tail $source]"
