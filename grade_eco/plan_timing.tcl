# Release 2.2 edit plan: timing through each rewired spare cell and the length of each touched net

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(VCU_ECO_IN).odb $::env(VCU_ECO_IN).sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Every net carries placement parasitics here, the touched nets being unrouted
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set used {}
set touched {}
set file [open $::env(VCU_ECO_REPORTS)/eco_1_edit.txt]
foreach line [split [string trim [read $file]] \n] {
  switch [lindex $line 0] {
    used { lappend used [lrange $line 1 3] }
    touched { lappend touched [lindex $line 1] }
  }
}
close $file
if {![llength $used] || ![llength $touched]} {
  error "plan: no spare cells or touched nets in the edit's record"
}

proc path_slack {corner kind pin} {
  set paths [find_timing_paths -through $pin -path_delay $kind -corner $corner -group_path_count 1]
  if {![llength $paths]} {
    return [list "" ""]
  }
  set path [lindex $paths 0]
  return [list [format %.1f [expr {[get_property $path slack] * 1e12 / 1e12}]] [get_full_name [get_property $path endpoint]]]
}

set out [open $::env(VCU_ECO_REPORT) w]
puts $out [format "%-10s %-6s %-16s %9s %9s  %s" gate kind spare setup_ss hold_ff endpoint]
foreach item $used {
  lassign $item spare name kind
  set inst [$block findInst $spare]
  set output [expr {$kind eq "flop" ? "QN" : "Y"}]
  set pin [get_pins $spare/$output]
  lassign [path_slack slow max $pin] setup endpoint
  lassign [path_slack fast min $pin] hold hold_end
  puts $out [format "%-10s %-6s %-16s %9s %9s  %s" $name $kind $spare $setup $hold $endpoint]
}

# Half the perimeter of each touched net's pins, the longest first
set lengths {}
foreach name $touched {
  set net [$block findNet $name]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
                  - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  lappend lengths [list $name [llength $xs] $span]
}
puts $out ""
puts $out [format "%-16s %5s %9s" net pins hpwl_um]
foreach item [lsort -real -decreasing -index 2 $lengths] {
  puts $out [format "%-16s %5d %9.2f" {*}$item]
}
close $out
puts "plan: [llength $used] spare cells and [llength $touched] nets reported in $::env(VCU_ECO_REPORT)"
