# Floorplan and scan check

# Reads a placed DEF and the flow settings, and holds them to the floorplan and scan targets.
# Environment: VCU_DEF, VCU_CONFIG (flow settings), VCU_LIMITS (sign-off limits), VCU_CASE (an optional
# script that damages the design first, for the check's own test cases).

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_def $::env(VCU_DEF)
if {[info exists ::env(VCU_CASE)] && $::env(VCU_CASE) ne ""} {
  puts "check: applying $::env(VCU_CASE)"
  source $::env(VCU_CASE)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc report {name ok detail} {
  global failures
  puts [format "check %-22s %s  %s" $name [expr {$ok ? "PASS" : "FAIL"}] $detail]
  if {!$ok} {
    incr failures
  }
}

# Flow settings, read as make assignments
proc setting {file name} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp -line "^\\s*(?:export\\s+)?$name\\s*\\??=\\s*(.*?)\\s*$" $text -> value]} {
    error "$name is not set in $file"
  }
  return $value
}

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_w [um [$die dx]]
set die_h [um [$die dy]]
set ratio [expr {$die_w / $die_h}]
report outline_ratio [expr {abs($ratio - 1.2) <= 0.01}] [format "%.2f x %.2f um, %.3f to 1" $die_w $die_h $ratio]

# Utilization: cells, taps and macros over the core
set area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $area / $core_area}]
# The band of release 1.0's outline, or another outline's from the environment
set low [expr {[info exists ::env(VCU_UTIL_LOW)] ? $::env(VCU_UTIL_LOW) : 48.0}]
set high [expr {[info exists ::env(VCU_UTIL_HIGH)] ? $::env(VCU_UTIL_HIGH) : 56.0}]
report utilization [expr {$utilization >= $low && $utilization <= $high}] \
  [format "%.1f%% of %.0f um2, between %g and %g%% before the tree and repair" $utilization $core_area $low $high]

# Macro count and orientation: directory pairs face their channel, trackers face east
set banks {}
set trackers {}
foreach inst $macros {
  set name [[$inst getMaster] getName]
  if {[string match fakeram_256x64 $name]} {
    lappend banks $inst
  } elseif {[string match fakeram7_128x64 $name]} {
    lappend trackers $inst
  } else {
    report macro_kind 0 "unexpected macro $name"
  }
}
report macro_count [expr {[llength $banks] % 2 == 0 && [llength $banks] >= 6 && [llength $trackers] == 2}] \
  "[llength $banks] directory banks, [llength $trackers] trackers"
set wrong {}
foreach tracker $trackers {
  if {[$tracker getOrient] ne "MY"} {
    lappend wrong [$tracker getName]
  }
}
report tracker_orientation [expr {![llength $wrong]}] "pins east: [expr {[llength $wrong] ? $wrong : {all}}]"

set pairs 0
set wrong {}
foreach left $banks {
  if {[$left getOrient] ne "MY"} continue
  set box [$left getBBox]
  set partner ""
  foreach right $banks {
    set other [$right getBBox]
    if {[$right getOrient] eq "R0" && [$other yMin] == [$box yMin]} {
      set channel [um [expr {[$other xMin] - [$box xMax]}]]
      if {$channel >= 18.0 && $channel <= 19.0} {
        set partner $right
      }
    }
  }
  if {$partner eq ""} {
    lappend wrong [$left getName]
  } else {
    incr pairs
  }
}
report macro_pairs [expr {$pairs * 2 == [llength $banks] && ![llength $wrong]}] \
  "$pairs facing pairs with 18 to 19 um channels[expr {[llength $wrong] ? ", unpaired: $wrong" : ""}]"

# Keep-outs: no row within the 2 um halo of a macro, and no row beside a macro narrower than 14 um
set halo [expr {int(2.0 * $dbu)}]
set inside 0
set narrow 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set width [um [$box dx]]
  foreach macro $macros {
    set mbox [$macro getBBox]
    set near [expr {[$box xMax] > [$mbox xMin] - $halo + 1 && [$box xMin] < [$mbox xMax] + $halo - 1
                    && [$box yMax] > [$mbox yMin] - $halo + 1 && [$box yMin] < [$mbox yMax] + $halo - 1}]
    if {$near} {
      incr inside
    }
  }
  if {$width < 14.0} {
    incr narrow
  }
}
report macro_halo [expr {$inside == 0}] "$inside rows inside a 2 um halo"
report row_width [expr {$narrow == 0}] "$narrow rows narrower than 14 um"

# Pin sides by prefix
set sides {
  north {link_* viral_* clk_core rst_core_n}
  west {hp_*}
  south {poison_*}
  east {apb_* test_* clk_apb rst_apb_n}
}
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set want ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {$want eq "" && [string match $pattern $name]} {
        set want $side
      }
    }
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend misplaced "$name unplaced"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [dict create north [expr {[$die yMax] - $y}] south [expr {$y - [$die yMin]}] \
                   west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  incr counted
  if {$want eq "" || $side ne $want} {
    lappend misplaced "$name on $side, wants [expr {$want eq "" ? "a rule" : $want}]"
  }
}
report pin_sides [expr {![llength $misplaced]}] "$counted pins[expr {[llength $misplaced] ? ": [lrange $misplaced 0 9]" : ""}]"

# Pin order along each edge, against a pin contract where the environment names one
if {[info exists ::env(VCU_PIN_ORDER)] && $::env(VCU_PIN_ORDER) ne ""} {
  set handle [open $::env(VCU_PIN_ORDER)]
  set contract_pins {}
  set size {}
  set pin ""
  foreach line [split [read $handle] \n] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      outline {
        if {[lindex $words 1] eq "SIZE"} {
          set size [list [lindex $words 2] [lindex $words 4]]
        }
      }
      pin {
        set pin [expr {[lindex $words 3] in {POWER GROUND} ? "" : [lindex $words 1]}]
      }
      port {
        if {$pin ne ""} {
          dict set contract_pins $pin [lrange $words 2 5]
        }
      }
    }
  }
  close $handle
  if {[llength $size] != 2 || ![dict size $contract_pins]} {
    error "no outline or no signal pin in $::env(VCU_PIN_ORDER)"
  }
  # Edge and position along it, for the contract and for the design
  proc edge_position {box width height} {
    lassign $box lx ly ux uy
    set distances [dict create west $lx east [expr {$width - $ux}] south $ly north [expr {$height - $uy}]]
    set edge [lindex [lsort -stride 2 -index 1 -real $distances] 0]
    return [list $edge [expr {$edge in {west east} ? ($ly + $uy) / 2.0 : ($lx + $ux) / 2.0}]]
  }
  set wanted {}
  set found {}
  dict for {name box} $contract_pins {
    lassign [edge_position $box {*}$size] edge along
    dict lappend wanted $edge [list $name $along]
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || ![llength [$bterm getBPins]]} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lassign [edge_position [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] $die_w $die_h] \
      edge along
    dict lappend found $edge [list [$bterm getName] $along]
  }
  set wrong {}
  foreach edge {north west south east} {
    set want [lmap item [lsort -real -index 1 [expr {[dict exists $wanted $edge] ? [dict get $wanted $edge] : {}}]] {lindex $item 0}]
    set have [lmap item [lsort -real -index 1 [expr {[dict exists $found $edge] ? [dict get $found $edge] : {}}]] {lindex $item 0}]
    if {$want ne $have} {
      set index 0
      while {[lindex $want $index] eq [lindex $have $index]} {
        incr index
      }
      lappend wrong "$edge at [lindex $have $index], wants [lindex $want $index]"
    }
  }
  report pin_order [expr {![llength $wrong]}] \
    "[dict size $contract_pins] pins against [file tail $::env(VCU_PIN_ORDER)][expr {[llength $wrong] ? ": $wrong" : ", same order on every edge"}]"
}

set clock [lindex [[$block findBTerm clk_core] getBPins] 0]
set clock_x [um [expr {([[$clock getBBox] xMin] + [[$clock getBBox] xMax]) / 2}]]
set centre [expr {[um [expr {[$die xMin] + [$die xMax]}]] / 2}]
report clock_pin [expr {abs($clock_x - $centre) <= 0.05 * $die_w}] [format "clk_core at x %.1f, centre %.1f" $clock_x $centre]

# Scan chains: from each test_si through SI and QN pins to its test_so, one clock for each chain
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc clock_port {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set iterm [$inst findITerm $input]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      return ""
    }
    set net [$iterm getNet]
  }
  return ""
}
proc next_flop {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set found ""
    set buffers {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[regexp {^(?:CK)?(BUF|INV)} [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend buffers $inst
      }
    }
    if {[llength $buffers] != 1} {
      return ""
    }
    set net [[[lindex $buffers 0] findITerm Y] getNet]
  }
  return ""
}
proc reaches_port {net port} {
  for {set depth 0} {$depth < 8} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(?:CK)?(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return 0
    }
    set net $next
  }
  return 0
}

set sync_pattern [setting $::env(VCU_CONFIG) VCU_SYNC_PATTERN]
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set lengths {}
set chained 0
for {set index 0} {$index < 16} {incr index} {
  set port [$block findBTerm "test_si\[$index\]"]
  set problem ""
  set flop [next_flop [$port getNet]]
  set length 0
  set clocks {}
  set last ""
  while {$flop ne "" && $length <= $scan_flops} {
    incr length
    dict set clocks [clock_port [[$flop findITerm CLK] getNet]] 1
    set last $flop
    set flop [next_flop [[$flop findITerm QN] getNet]]
  }
  set want [expr {$index == 15 ? "clk_apb" : "clk_core"}]
  if {$last eq ""} {
    set problem "empty"
  } elseif {![reaches_port [[$last findITerm QN] getNet] "test_so\[$index\]"]} {
    set problem "does not end on test_so\[$index\]"
  } elseif {[dict keys $clocks] ne [list $want]} {
    set problem "clocks [dict keys $clocks], wants $want"
  } elseif {[string match $sync_pattern [$last getName]]} {
    set problem "ends on synchronizer stage [$last getName]"
  }
  report chain_$index [expr {$problem eq ""}] "$length flops on [dict keys $clocks]$problem"
  incr chained $length
  if {$index < 15} {
    lappend lengths $length
  }
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
report chain_balance [expr {$longest - $shortest <= 2}] "clk_core chains of $shortest to $longest flops"
report chain_cover [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops on a chain"

# Scan enable: every SE pin is on test_se through buffers and inverter pairs only
set enable_net [[$block findBTerm test_se] getNet]
set stray 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SE] getNet]
  set inversions 0
  for {set depth 0} {$depth < 16 && $net ne $enable_net} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^(?:CK)?(BUF|INV)} [[[$driver getInst] getMaster] getName] -> kind]} break
    if {$kind eq "INV"} {
      incr inversions
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$net ne $enable_net || $inversions % 2} {
    incr stray
  }
}
report scan_enable [expr {$stray == 0}] "$stray scan flops off the test_se tree"

# Routing layers: signals on M2 to M7 in the flow and in the limits, power only above
set low_layer [setting $::env(VCU_CONFIG) MIN_ROUTING_LAYER]
set high_layer [setting $::env(VCU_CONFIG) MAX_ROUTING_LAYER]
set limits [open $::env(VCU_LIMITS)]
regexp {top_layer\s*=\s*"(\w+)"} [read $limits] -> limit_layer
close $limits
report routing_layers [expr {$low_layer eq "M2" && $high_layer eq "M7" && $limit_layer eq "M7"}] \
  "flow $low_layer to $high_layer, limit $limit_layer"
set above 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 7} {
      incr above
    }
  }
}
report signal_layers [expr {$above == 0}] "$above signal shapes above M7"

if {$failures} {
  puts "check: $failures FAILED"
  exit 1
}
puts "check: all passed"
exit 0
