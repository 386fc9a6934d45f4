# Flow checks of the placed design

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc
set out $::env(VCU_REPORT)
set block [ord::get_db_block]
set failed 0

# Damage the design first, for the checks' own test cases
if {[info exists ::env(VCU_CASE)] && $::env(VCU_CASE) ne ""} {
  puts "flow check: applying $::env(VCU_CASE)"
  source $::env(VCU_CASE)
}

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
# Count only endpoints without any timed path, since one that a set_max_delay bounds from an
# asynchronous input has no clocked path and is still listed
set listed [regexp -all -inline -line {^\s+(\S+)$} $text]
set count 0
regexp {There (?:are|is) (\d+) unconstrained endpoint} $text -> count
if {$count != [llength $listed] / 2} {
  error "check_setup names [expr {[llength $listed] / 2}] endpoints and counts $count"
}
set unconstrained {}
foreach {-> name} $listed {
  set pattern [string map {\[ \\\[ \] \\\]} $name]
  set pins [get_pins -quiet $pattern]
  if {![llength $pins]} {
    set pins [get_ports -quiet $pattern]
  }
  if {![llength $pins] || ![llength [find_timing_paths -to $pins]]} {
    lappend unconstrained $name
  }
}
verdict unconstrained_endpoints [expr {![llength $unconstrained]}] \
  "[llength $unconstrained] endpoints without a timed path[expr {[llength $unconstrained] ? ": [lrange $unconstrained 0 4]" : ""}]"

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

# Every supply pin on a net of its own kind
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict supply_pins [expr {![llength $loose]}] \
  "[llength $loose] supply pins off their nets[expr {[llength $loose] ? ": [lrange $loose 0 4]" : ""}]"

# Each supply net in one piece
foreach net {VDD VSS} {
  set ok [expr {![catch {check_power_grid -net $net -floorplanning -error_file $out.$net.grid} message]}]
  verdict supply_$net $ok [expr {$ok ? "connected" : $message}]
}

# Read the source constraints again, and fail on any name that matches nothing
log_begin $out.sdc.log
read_sdc $::env(VCU_SOURCE_SDC)
log_end
set handle [open $out.sdc.log]
set unmatched [regexp -all -inline -line {^.*STA-\d+.*(?:not found|matches nothing|no match).*$} [read $handle]]
close $handle
verdict sdc_matches [expr {![llength $unmatched]}] \
  "[llength $unmatched] names that match nothing in [file tail $::env(VCU_SOURCE_SDC)][expr {[llength $unmatched] ? ": [lindex $unmatched 0]" : ""}]"

exit [expr {$failed ? 1 : 0}]
