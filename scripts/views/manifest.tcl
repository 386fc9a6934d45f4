# Manifest of the hand-off views

# Usage: tclsh manifest.tcl VIEWS RESULTS LOGS CORNERS MODES
lassign $argv views results logs corners modes
set name bolide_vcu

proc fail {message} {
  puts "views: FAIL, $message"
  exit 1
}

# Read a corner's conditions from its model
proc conditions {path} {
  set file [open $path]
  set text [read $file]
  close $file
  foreach key {nom_voltage nom_temperature} {
    if {![regexp "$key : (\[-0-9.\]+);" $text -> value($key)]} {
      fail "no $key in $path"
    }
  }
  return [format "%.2f V, %g C" $value(nom_voltage) $value(nom_temperature)]
}

# List the libraries that a session read, by file name
proc libraries {log} {
  if {![file exists $log]} {
    fail "no log $log"
  }
  set file [open $log]
  set names [lsort -unique [lmap {- path} [regexp -all -inline -line {^read_liberty -corner \S+ (\S+)$} [read $file]] {
    file tail $path
  }]]
  close $file
  if {![llength $names]} {
    fail "no library read in $log"
  }
  return $names
}

set lines {}
proc entry {file corner basis} {
  upvar views views lines lines
  set path [file join $views $file]
  if {![file exists $path]} {
    fail "no view $path"
  }
  set sum [lindex [exec sha256sum $path] 0]
  lappend lines [format "%-28s %-22s %s" $file $corner $basis] [format "%-28s %s" "" "sha256 $sum"]
}

set macros "the macros' only, typical view (TT, 0.70 V, 25 C) with 10% derate"

# Corner-free views
entry $name.gds "every corner" "6_final.gds, the routed layout merged with the kit's cell and macro layouts"
entry $name.lef "every corner" "abstract of 6_final.odb: signal pins on M4 and M5, bump pins on M8 and M9, every layer blocked"
entry $name.v "every corner" "6_final.odb, scan included, fill and tap cells left out"
entry $name.spef "every corner" "6_final.spef, one extraction with the kit's single set of RC rules"

# Timing models
foreach corner $corners {
  set file ${name}_$corner.lib
  entry $file "$corner, [conditions [file join $views $file]]" \
    "6_final.odb and 6_final.spef, func constraints without port drivers (constraints/views.sdc), $macros"
  lappend lines [format "%-28s %s" "" "libraries: [join [libraries [file join $logs views_$corner.log]] {, }]"]
}
foreach corner $corners {
  set file ${name}_shift_$corner.lib
  entry $file "$corner, [conditions [file join $views $file]]" \
    "6_final.odb and 6_final.spef, shift constraints without port drivers and with test_se free (constraints/views_shift.sdc), $macros"
  lappend lines [format "%-28s %s" "" "libraries: [join [libraries [file join $logs views_shift_$corner.log]] {, }]"]
}

# Constraints
foreach mode $modes {
  entry ${name}_$mode.sdc "$mode mode" \
    "constraints/$mode.sdc over constraints/bolide_vcu.sdc, port budgets resolved against the routed tree at [join $corners {, }]"
}

# Folders of other targets
if {[file isdirectory [file join $views ir_map]]} {
  lappend lines [format "%-28s %-22s %s" ir_map/ "peak workload" "written by the IR map target, kept when the views are rebuilt"]
}

set commit [exec git describe --always --dirty]
set file [open [file join $views MANIFEST.txt] w]
puts $file "BOLIDE-VCU hand-off views, from $results at commit $commit"
puts $file ""
puts $file [format "%-28s %-22s %s" File Corner "Rests on"]
puts $file [join $lines \n]
close $file
puts "Views: [file join $views MANIFEST.txt]"
