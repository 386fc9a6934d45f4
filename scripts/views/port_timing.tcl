# Port timing of the block or of its model

# Both sides write one line a port, "port NAME DIRECTION setup SLACK hold SLACK", where a slack is
# none without a constrained path, open without a load and constant under case analysis.
proc fail {message} {
  puts "views: FAIL, $message"
  exit 1
}

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file exists $path]} {
    fail "no file $path"
  }
  return $path
}

set side [need VCU_SIDE]
set corner [need VCU_CORNER]
set sdc [need_file [need VCU_SDC]]
set table [need VCU_TABLE]
file mkdir [file dirname $table]

# Read the kit's technology
foreach lef [need VCU_TECH_LEFS] {
  read_lef [need_file $lef]
}

if {$side eq "block"} {
  # Read the routed block at this corner
  puts "views: $corner block timing from [need VCU_DEF]"
  foreach lib [need VCU_LIBS] {
    read_liberty [need_file $lib]
  }
  read_def [need_file $::env(VCU_DEF)]
  read_spef [need_file [need VCU_SPEF]]
} elseif {$side eq "model"} {
  # Read the abstract and the model
  set view_lef [need_file [need VCU_VIEW_LEF]]
  set view_lib [need_file [need VCU_VIEW_LIB]]
  puts "views: $corner model timing from $view_lib and $view_lef"
  read_lef $view_lef
  read_liberty $view_lib

  # Collect the abstract's signal pins, grouping bus bits
  set file [open $view_lef]
  set text [read $file]
  close $file
  set lef_pins {}
  set scalars {}
  set buses {}
  foreach {match name direction use} [regexp -all -inline {\n\s*PIN (\S+)\s+DIRECTION (\S+) ;\s+USE (\S+) ;} $text] {
    if {$use ne "SIGNAL"} continue
    set direction [string tolower $direction]
    dict set lef_pins $name $direction
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
      dict lappend buses $base $bit
      dict set directions $base $direction
    } else {
      lappend scalars $name
      dict set directions $name $direction
    }
  }
  if {![dict size $lef_pins]} {
    fail "no signal pin in $view_lef"
  }

  # Hold the abstract's pins to the model's, bit by bit
  set cells [get_lib_cells -quiet */bolide_vcu]
  if {[llength $cells] != 1} {
    fail "$view_lib holds [llength $cells] cells named bolide_vcu"
  }
  set lib_pins {}
  foreach pin [get_lib_pins -of_objects $cells] {
    if {[$pin is_bus]} continue
    dict set lib_pins [get_name $pin] [get_property $pin direction]
  }
  set mismatches 0
  dict for {name direction} $lef_pins {
    if {![dict exists $lib_pins $name]} {
      puts "views: LEF pin $name is missing from the model"
      incr mismatches
    } elseif {[dict get $lib_pins $name] ne $direction} {
      puts "views: $name is $direction in the LEF and [dict get $lib_pins $name] in the model"
      incr mismatches
    }
  }
  dict for {name direction} $lib_pins {
    if {![dict exists $lef_pins $name]} {
      puts "views: model pin $name is missing from the LEF"
      incr mismatches
    }
  }
  if {$mismatches} {
    fail "the LEF and the model differ in $mismatches pins"
  }
  puts "views: [dict size $lef_pins] signal pins agree between LEF and model"

  # Write a wrapper with the block's own port names, so that its constraints apply unchanged
  set wrapper [file rootname $table].v
  set ports [concat $scalars [dict keys $buses]]
  set file [open $wrapper w]
  puts $file "module bolide_vcu_top ([join $ports {, }]);"
  foreach name $scalars {
    puts $file "  [dict get $directions $name] $name;"
  }
  dict for {name bits} $buses {
    set msb [tcl::mathfunc::max {*}$bits]
    set lsb [tcl::mathfunc::min {*}$bits]
    puts $file "  [dict get $directions $name] \[$msb:$lsb\] $name;"
  }
  puts $file "  bolide_vcu u_vcu ("
  puts $file [join [lmap name $ports { string cat "    ." $name "(" $name ")" }] ",\n"]
  puts $file "  );"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design bolide_vcu_top
} else {
  fail "VCU_SIDE must be block or model, not $side"
}

# Constrain as the model was written
read_sdc $sdc
set_propagated_clock [all_clocks]

# Take the worst setup and hold slack through each signal port that is no clock source. A port
# under case analysis is written as constant and one without a load as open, since OpenSTA gives
# both a slack without any path.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
proc slack_text {port property} {
  set slack [get_property $port $property]
  if {$slack eq "INF" || $slack eq "-INF" || abs($slack) > 1e20} {
    return none
  }
  return [format %.2f $slack]
}
set timed 0
set file [open $table w]
foreach name [lsort [lmap port [get_ports *] { get_full_name $port }]] {
  if {$name in $clock_ports} continue
  set bterm [[ord::get_db_block] findBTerm $name]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set port [get_ports $name]
  set direction [get_property $port direction]
  set net [$bterm getNet]
  if {[sta::pin_case_logic_value [sta::get_port_pin $port]] in {0 1}} {
    set setup constant
    set hold constant
  } elseif {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    set setup open
    set hold open
  } else {
    set setup [slack_text $port slack_max]
    set hold [slack_text $port slack_min]
  }
  if {[string is double -strict $setup] || [string is double -strict $hold]} {
    incr timed
  }
  puts $file "port $name $direction setup $setup hold $hold"
}
close $file
if {!$timed} {
  fail "no port of the $side has a constrained path"
}
puts "views: $corner $side, $timed ports timed, table $table"
