# Flow checks of the placed design

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc
set out $::env(VCU_REPORT)
set block [ord::get_db_block]
set failed 0

proc verdict {name ok detail} {
  upvar failed failed
  puts [format "flow check %-24s %s  %s" $name [expr {$ok ? "PASS" : "FAIL"}] $detail]
  if {!$ok} {
    incr failed
  }
}

# Count unconstrained endpoints
check_setup -verbose -unconstrained_endpoints > $out.unconstrained
set handle [open $out.unconstrained]
set text [read $handle]
close $handle
set count 0
regexp {There (?:are|is) (\d+) unconstrained endpoint} $text -> count
verdict unconstrained_endpoints [expr {$count == 0}] "$count endpoints, listed in [file tail $out].unconstrained"

# Hold every macro inside the core, fixed, and clear of the others
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "[$inst getName] outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend illegal "[$inst getName] [$inst getPlacementStatus]"
  }
  foreach other $macros {
    if {$other eq $inst} break
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend illegal "[$inst getName] overlaps [$other getName]"
    }
  }
}
verdict macros [expr {![llength $illegal]}] "[llength $macros] macros[expr {[llength $illegal] ? ": $illegal" : ""}]"

# Every supply pin on its net, and each net in one piece
foreach net {VDD VSS} {
  set ok [expr {![catch {check_power_grid -net $net -floorplanning -error_file $out.$net.grid} message]}]
  verdict supply_$net $ok [expr {$ok ? "connected" : $message}]
}

exit [expr {$failed ? 1 : 0}]
