# Final placed utilization

proc fail {message} {
  puts "utilization: FAIL, $message"
  exit 1
}

# Inputs
if {![info exists ::env(VCU_DEF)] || $::env(VCU_DEF) eq ""} {
  fail "VCU_DEF is not set"
}
set def_file $::env(VCU_DEF)
if {![file readable $def_file]} {
  fail "no DEF $def_file"
}
if {![info exists ::env(VCU_UTIL_MAX)] || ![string is double -strict $::env(VCU_UTIL_MAX)]} {
  fail "VCU_UTIL_MAX is not set to a percentage"
}
set limit $::env(VCU_UTIL_MAX)

# Read the platform and the DEF
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
puts "utilization: reading $def_file"
if {[catch {read_def $def_file} message]} {
  fail "cannot read $def_file: $message"
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Core from the rows
set rows [$block getRows]
if {![llength $rows]} {
  fail "no rows in $def_file"
}
set box [[lindex $rows 0] getBBox]
set x_low [$box xMin]
set y_low [$box yMin]
set x_high [$box xMax]
set y_high [$box yMax]
foreach row $rows {
  set box [$row getBBox]
  set x_low [expr {min($x_low, [$box xMin])}]
  set y_low [expr {min($y_low, [$box yMin])}]
  set x_high [expr {max($x_high, [$box xMax])}]
  set y_high [expr {max($y_high, [$box yMax])}]
}
set core_width [expr {($x_high - $x_low) / $dbu}]
set core_height [expr {($y_high - $y_low) / $dbu}]
set core_area [expr {$core_width * $core_height}]
puts [format "utilization: core %.3f by %.3f um from %d rows, %.5f um2" $core_width $core_height [llength $rows] $core_area]
if {$core_area <= 0} {
  fail "the rows enclose no area"
}

# Sum the instances by kind
# Decaps count as fill, because the filler step places them in the gaps after routing.
set kinds {cells taps macros fill}
foreach kind $kinds {
  set count($kind) 0
  set area($kind) 0.0
}
set unplaced {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isFiller] || [string match FILLER* $name] || [string match DECAP* $name]} {
    set kind fill
  } elseif {[$master isBlock]} {
    set kind macros
  } elseif {[string match TAPCELL* $name]} {
    set kind taps
  } else {
    set kind cells
  }
  if {![$inst isPlaced]} {
    if {$kind ne "fill"} {
      lappend unplaced [$inst getName]
    }
    continue
  }
  incr count($kind)
  set area($kind) [expr {$area($kind) + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
}
foreach kind $kinds {
  puts [format "utilization: %-6s %6d instances, %10.5f um2%s" $kind $count($kind) $area($kind) \
    [expr {$kind eq "fill" ? ", not counted" : ""}]]
}
if {[llength $unplaced]} {
  fail "[llength $unplaced] [expr {[llength $unplaced] == 1 ? "instance is" : "instances are"}] not placed,\
    such as [lrange $unplaced 0 4]"
}

# Verdict
set used [expr {$area(cells) + $area(taps) + $area(macros)}]
set utilization [expr {100.0 * $used / $core_area}]
puts [format "utilization: %.5f um2 of %.5f um2" $used $core_area]
if {$utilization > $limit} {
  fail [format "%.3f%% of core, above %s%%" $utilization $limit]
}
puts [format "utilization: PASS, %.3f%% of core, at most %s%%" $utilization $limit]
exit 0
