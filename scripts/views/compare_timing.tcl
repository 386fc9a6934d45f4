# Port timing of the model against the block

# Usage: tclsh compare_timing.tcl CORNER BLOCK_TABLE MODEL_TABLE OPTIMISM_PS PESSIMISM_PS
# A difference is the model's slack less the block's, so a positive one means the model is
# optimistic. Optimism can hide a miss at the parent and pessimism only costs it margin, so each
# has its own limit.
lassign $argv corner block_table model_table optimism pessimism
if {![string is double -strict $optimism] || ![string is double -strict $pessimism]} {
  puts "views: FAIL, usage: compare_timing.tcl CORNER BLOCK_TABLE MODEL_TABLE OPTIMISM_PS PESSIMISM_PS"
  exit 1
}
set tolerance "+$optimism/-$pessimism"

proc read_table {path} {
  if {![file exists $path]} {
    puts "views: FAIL, no table $path"
    exit 1
  }
  set file [open $path]
  set table {}
  foreach line [split [read $file] \n] {
    if {$line eq ""} continue
    if {[llength $line] != 7 || [lindex $line 0] ne "port" || [lindex $line 3] ne "setup" || [lindex $line 5] ne "hold"} {
      puts "views: FAIL, unparsed line in $path: $line"
      exit 1
    }
    lassign $line - name direction - setup - hold
    dict set table $name [list $direction $setup $hold]
  }
  close $file
  if {![dict size $table]} {
    puts "views: FAIL, empty table $path"
    exit 1
  }
  return $table
}

set block [read_table $block_table]
set model [read_table $model_table]
puts "views: $corner, comparing [dict size $model] model ports with [dict size $block] block ports, tolerance $tolerance ps"

# Compare each port's setup and hold slack
set failures {}
set compared 0
foreach check {setup hold} {
  foreach side {optimistic pessimistic} {
    set worst($check,$side) {}
  }
}
foreach name [lsort [dict keys $block]] {
  if {![dict exists $model $name]} {
    lappend failures "$name is missing from the model"
    continue
  }
  lassign [dict get $block $name] block_direction block_setup block_hold
  lassign [dict get $model $name] model_direction model_setup model_hold
  if {$block_direction ne $model_direction} {
    lappend failures "$name is $block_direction in the block and $model_direction in the model"
    continue
  }
  foreach check {setup hold} block_slack [list $block_setup $block_hold] model_slack [list $model_setup $model_hold] {
    set block_timed [string is double -strict $block_slack]
    set model_timed [string is double -strict $model_slack]
    if {!$block_timed && !$model_timed} continue
    if {$block_timed != $model_timed} {
      lappend failures "$name $check: block $block_slack, model $model_slack"
      continue
    }
    incr compared
    set difference [expr {$model_slack - $block_slack}]
    set side [expr {$difference > 0 ? "optimistic" : "pessimistic"}]
    if {![llength $worst($check,$side)] || abs($difference) > abs([lindex $worst($check,$side) 0])} {
      set worst($check,$side) [list $difference $name $block_slack $model_slack]
    }
    if {$difference > $optimism || -$difference > $pessimism} {
      lappend failures [format "%s %s: block %.2f, model %.2f, difference %+.2f ps" $name $check $block_slack $model_slack $difference]
    }
  }
}
foreach name [lsort [dict keys $model]] {
  if {![dict exists $block $name]} {
    lappend failures "$name is in the model only"
  }
}

# Report the worst difference of each check either way
foreach check {setup hold} {
  if {![llength $worst($check,optimistic)] && ![llength $worst($check,pessimistic)]} {
    lappend failures "no port has a $check slack on both sides"
  }
  foreach side {optimistic pessimistic} {
    if {![llength $worst($check,$side)]} continue
    lassign $worst($check,$side) difference name block_slack model_slack
    puts [format "views: %s %s worst %s difference %+.2f ps at %s (block %.2f, model %.2f)" \
      $corner $check $side $difference $name $block_slack $model_slack]
  }
}
if {!$compared} {
  lappend failures "no slack was compared"
}
if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] {
    puts "views: $corner $failure"
  }
  puts "views: FAIL, $corner model differs from the block at [llength $failures] points"
  exit 1
}
puts "views: PASS, $corner model within $tolerance ps of the block over $compared slacks"
